package tb_lpm_tests;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_lpm_scoreboard::*;
  import tb_lpm_bench::*;

  class lpm_tests extends lpm_bench;

    function new(virtual tb_lpm_if vif, real clk_period, real hclk_period);
      super.new(vif, clk_period, hclk_period);
    endfunction

    task run(string name);
      real limit_us;
      test = name;
      $display("RUN test=%s clk %0.3f ns hclk %0.3f ns", test, clk_period, hclk_period);

      // A run that hangs stops at about twice its normal length
      case (test)
        "ahb": limit_us = 50.0;
        "counts", "fabric_reset": limit_us = 100.0;
        "ecc", "core_reset": limit_us = 150.0;
        "workload": limit_us = 300.0;
        "cases": limit_us = 1500.0;
        default: limit_us = 400.0;
      endcase
      void'($value$plusargs("watchdog_us=%f", limit_us));
      fork
        begin
          #(limit_us * 1000.0);
          $display("ERROR watchdog: run still going after %0.0f us of simulated time", limit_us);
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      case (test)
        "workload": test_workload();
        "random": test_random();
        "ecc": test_ecc();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "ahb": test_ahb();
        "counts": test_counts();
        "exhaust": test_exhaust();
        "review": test_review();
        "cases": test_cases();
        default: begin
          $display("ERROR unknown test %s", test);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

    // WORKLOAD
    // A key in every cycle while full-path updates run. VRFs 1 to 4 and 130
    // share VRF 0, whose eight host routes give eight seven-node paths, and a
    // private host route beside one of them copies the whole path.

    // Address of full-path update number index. VRF sharers[index % 4] takes
    // hosts 0 to 3 or 4 to 7, so each of its updates copies a shared L1 node.
    function bit [31:0] update_address(int index);
      return host_address(index / 4 + 4 * (index % 2)) ^ 32'h1;
    endfunction

    task test_workload();
      int counts[8];
      bit [7:0] sharers[4];
      bit [31:0] address;
      command_t command;
      bit got;
      real mean;

      power_up();
      lookup.vrfs = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd130, 8'd7};
      lookup.offer_percent = 100;
      lookup.clear_statistics();
      lookup.streaming = 1;

      build_host_table(0, 8, 20'h100);
      uniform_counts(counts, 8);
      check_nodes("workload host_paths", counts);
      sharers = '{8'd1, 8'd2, 8'd3, 8'd4};
      foreach (sharers[i])
        post(share_command(sharers[i], 0));
      post(share_command(130, 0));
      wait_idle();
      check_nodes("workload share_adds_no_nodes", counts);

      // Full-path updates, eight queued at a time so the engine never waits
      for (int batch = 0; batch < 2; batch++) begin
        read_credits();
        for (int i = 0; i < 8; i++) begin
          int update;
          update = batch * 8 + i;
          address = update_address(update);
          command = insert_command(sharers[update % 4], address, 32, 20'h800 + 20'(update));
          command.measured = 1;
          lookup.add_route(address, 32);
          post(command);
        end
        while (pending.size() > 0)
          collect(got);
      end
      uniform_counts(counts, 24);
      check_nodes("workload full_path_copies", counts);

      for (int update = 0; update < 16; update++)
        post(delete_command(sharers[update % 4], update_address(update), 32));
      wait_idle();
      check_nodes("workload delete_keeps_copies", counts);
      for (int update = 0; update < 4; update++) begin
        command = merge_command(sharers[update % 4], 0, update_address(update), 32);
        command.allowed = 8'(1 << ST_OK);
        post(command);
      end
      wait_idle();
      uniform_counts(counts, 20);
      check_nodes("workload merge_recovers_nodes", counts);
      foreach (sharers[i]) begin
        post(clear_command(sharers[i]));
        post(share_command(sharers[i], 0));
      end
      wait_idle();
      uniform_counts(counts, 8);
      check_nodes("workload clear_and_share_recover_nodes", counts);

      // A common route changed once for the whole group
      post(set_group_command(0, 32'h0000_001f));
      post(set_group_command(4, 32'h0000_0004));
      post(insert_command(0, host_address(6), 32, 20'h9006, 1));
      post(insert_command(0, host_address(6), 24, 20'h9007, 1));
      wait_idle();
      check_nodes("workload group_insert_adds_no_nodes", counts);
      post(delete_command(0, host_address(7), 32, 1));
      wait_idle();
      uniform_counts(counts, 7);
      counts[1] = 8;
      check_nodes("workload group_delete_folds_below_shared_node", counts);

      // Churn on the sharing VRFs
      post(clear_command(130));
      post(share_command(130, 2));
      for (int i = 0; i < 3; i++) begin
        address = host_address(i) ^ 32'h2;
        post(insert_command(8'd1 + 8'(i), address, 30, 20'hA00 + 20'(i)));
        lookup.add_route(address, 30);
      end
      for (int i = 0; i < 3; i++)
        post(delete_command(8'd1 + 8'(i), host_address(i) ^ 32'h2, 30));
      for (int i = 0; i < 3; i++) begin
        post(clear_command(8'd1 + 8'(i)));
        post(share_command(8'd1 + 8'(i), 0));
      end
      post(read_status_command(12));
      wait_idle();
      check_nodes("workload churn_leaves_no_nodes", counts);

      lookup.streaming = 0;
      check_lookup_counters("workload lookup_counters");
      check(lookup.errors == 0 && lookup.results > 20000, "workload lookups_match",
            $sformatf("%0d errors in %0d results", lookup.errors, lookup.results));
      check(errors == 0, "workload responses_match", $sformatf("%0d errors", errors));
      check(lookup.latency_min == 12 && lookup.latency_max == 12, "workload latency_12",
            $sformatf("latency %0d to %0d", lookup.latency_min, lookup.latency_max));
      check(measured_updates == 16, "workload updates_measured", $sformatf("%0d", measured_updates));

      $display("FIGURE latency_cycles %0d", lookup.latency_max);
      $display("FIGURE lookup_mlps %0.1f", 1100.0 * real'(lookup.accepted) / real'(lookup.offered));
      if (measured_updates > 0) begin
        mean = real'(measured_cycles) / real'(measured_updates);
        $display("NOTE full-path update: mean %0.1f cycles over %0d", mean, measured_updates);
        $display("FIGURE update_kups %0.1f", 1.1e6 / mean);
      end
      finish(10, 20000);
    endtask

    // RANDOM
    // Random commands on a few VRFs with a key in nine cycles of ten. Group commands
    // name every VRF that may share nodes with the command's VRF.
    int family[256];
    int next_family = 256;

    function int new_family();
      next_family++;
      return next_family;
    endfunction

    function void random_route(output bit [31:0] prefix, output int length);
      bit [31:0] bases[5];
      int pick;
      bases = '{32'h0A00_0000, 32'h0A01_0000, 32'hAC10_0000, 32'hC0A8_0000, 32'hC0A8_0100};
      pick = $urandom_range(99);
      if (pick < 3)
        length = 0;
      else if (pick < 15)
        length = $urandom_range(12, 1);
      else if (pick < 40)
        length = $urandom_range(24, 13);
      else
        length = $urandom_range(32, 25);
      prefix = bases[$urandom_range(4)] | {18'd0, 2'($urandom()), 6'd0, 2'($urandom()), 4'($urandom())};
      prefix &= prefix_mask(length);
    endfunction

    function bit pick_route(bit [7:0] vrf, output bit [31:0] prefix, output int length);
      longint keys[$];
      longint key;
      model.live_keys(vrf, keys);
      if (keys.size() == 0)
        return 0;
      key = keys[$urandom_range(keys.size() - 1)];
      prefix = key[31:0];
      length = int'(key[37:32]);
      return 1;
    endfunction

    task set_group_to(bit [7:0] members[$]);
      bit [31:0] words[8];
      foreach (words[i])
        words[i] = 0;
      foreach (members[i])
        words[members[i][7:5]][members[i][4:0]] = 1;
      for (int word = 0; word < 8; word++)
        if (words[word] != model.group_mask[word])
          post(set_group_command(word, words[word]));
    endtask

    function bit same_cover(bit [7:0] members[$], bit [31:0] prefix, int length);
      int first_length;
      int other_length;
      bit [19:0] first_nexthop;
      bit [19:0] other_nexthop;
      bit first_has;
      bit other_has;
      bit [19:0] unused;
      first_has = model.route_cover(members[0], prefix, length, first_length, first_nexthop);
      foreach (members[i]) begin
        if (!model.live_route(members[i], prefix, length, unused))
          continue;
        other_has = model.route_cover(members[i], prefix, length, other_length, other_nexthop);
        if (other_has != first_has || other_length != first_length || other_nexthop != first_nexthop)
          return 0;
      end
      return 1;
    endfunction

    task steer_nodes();
      int counts[8];
      int worst;
      int most;
      bit [7:0] crowded;
      wait_idle();
      nodes_in_use(counts);
      worst = 0;
      for (int level = 1; level <= 7; level++)
        if (counts[level] * 100 / capacity_of(level) > worst)
          worst = counts[level] * 100 / capacity_of(level);
      if (worst > 45) begin
        most = -1;
        foreach (lookup.vrfs[i]) begin
          if (model.route_count(lookup.vrfs[i]) > most) begin
            most = model.route_count(lookup.vrfs[i]);
            crowded = lookup.vrfs[i];
          end
        end
        post(clear_command(crowded));
        family[crowded] = new_family();
      end
    endtask

    task test_random();
      int seed;
      int steps;
      int pick;
      int length;
      int counts[8];
      bit [31:0] prefix;
      bit [7:0] pool[$];
      bit [7:0] members[$];
      bit [7:0] vrf;
      bit [7:0] other;
      bit [19:0] nexthop;
      bit shared_ok;
      bit [31:0] plain_word;
      bit [31:0] ignored_word;
      bit ignored_ok;
      command_t command;

      seed = 1;
      steps = 110;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("steps=%d", steps));
      void'($urandom(seed));
      foreach (family[i])
        family[i] = i;

      power_up();
      pool = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd9, 8'd130, 8'd201};
      lookup.vrfs = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd9, 8'd130, 8'd201, 8'd77};
      lookup.offer_percent = 90;
      lookup.streaming = 1;

      // Commands that must be refused and change nothing
      expect_command(make_command(4'd0, 1), ST_BAD_COMMAND);
      expect_command(make_command(4'd11, 1), ST_BAD_COMMAND);
      expect_command(make_command(4'd15, 1), ST_BAD_COMMAND);
      command = insert_command(1, 32'h0A00_0000, 8, 20'h1);
      command.word0[24] = 1;
      expect_command(command, ST_BAD_COMMAND);
      command = insert_command(1, 32'h0A00_0000, 8, 20'h1);
      command.word2[31:26] = 6'd33;
      expect_command(command, ST_BAD_COMMAND);
      command = make_command(OP_DELETE, 1, 0, 32'h0A00_0000, {6'd8, 6'd8, 20'h5}, 0, 1);
      expect_command(command, ST_BAD_COMMAND);
      command = make_command(OP_MERGE, 1, 0, 32'h0A00_0000, {6'd40, 26'd0});
      expect_command(command, ST_BAD_COMMAND);
      expect_command(read_status_command(0), ST_BAD_COMMAND);
      expect_command(read_status_command(13), ST_BAD_COMMAND);
      expect_command(read_count_command(0, 0), ST_BAD_COMMAND);
      for (int level = 1; level <= 7; level++)
        if (banks_of(level) == 1) begin
          expect_command(read_count_command(level, 8'd128), ST_BAD_COMMAND);
          expect_command(read_entry_command(level, 1, 0), ST_BAD_COMMAND);
          expect_command(write_raw_command(level, 1, 0, 0), ST_BAD_COMMAND);
        end
      uniform_counts(counts, 0);
      check_nodes("random refused_commands_change_nothing", counts);
      run_command(read_status_command(12));
      check(response_word1 == 0, "random refused_commands_validate_nothing", $sformatf("%0d valid", response_word1));

      // Bits that a command's words do not list are ignored, also where
      // INSERT keeps its length
      run_command(read_entry_command(0, 0, 11'h7));
      plain_word = response_word1;
      command = read_entry_command(0, 0, 11'h7);
      command.word2[31:28] = 4'hE;
      expect_command(command, ST_OK);
      ignored_ok = response_status == ST_OK && response_word1 == plain_word;
      ignored_word = response_word1;
      command = read_count_command(1, 8'd3);
      command.word2[31:24] = 8'hFF;
      expect_command(command, ST_OK);
      ignored_ok &= response_status == ST_OK;
      check(ignored_ok, "random unlisted_bits_ignored",
            $sformatf("READ_ENTRY data %08h then %08h, READ_COUNT status %0d", plain_word, ignored_word,
                      response_status));

      for (int step = 0; step < steps; step++) begin
        if (step % 24 == 23)
          steer_nodes();
        pick = $urandom_range(99);
        vrf = pool[$urandom_range(pool.size() - 1)];
        other = pool[$urandom_range(pool.size() - 1)];
        nexthop = 20'($urandom());
        if (pick < 34) begin
          random_route(prefix, length);
          lookup.add_route(prefix, length);
          post(insert_command(vrf, prefix, length, nexthop));
        end else if (pick < 56) begin
          if (pick < 53 && pick_route(vrf, prefix, length)) begin
            post(delete_command(vrf, prefix, length));
          end else begin
            random_route(prefix, length);
            post(delete_command(vrf, prefix, length));
          end
        end else if (pick < 63) begin
          post(share_command(vrf, other));
          if (vrf != other)
            family[vrf] = model.vrf_valid[other] ? family[other] : new_family();
        end else if (pick < 66) begin
          post(clear_command(vrf));
          family[vrf] = new_family();
        end else if (pick < 74) begin
          if (!pick_route(vrf, prefix, length))
            random_route(prefix, length);
          post(merge_command(vrf, other, prefix, length));
          if (model.vrf_valid[other] && family[vrf] != family[other]) begin
            int old;
            old = family[vrf];
            foreach (family[i])
              if (family[i] == old)
                family[i] = family[other];
          end
        end else if (pick < 88) begin
          members.delete();
          foreach (pool[i])
            if (family[pool[i]] == family[vrf])
              members.push_back(pool[i]);
          if (pick < 81) begin
            random_route(prefix, length);
            lookup.add_route(prefix, length);
            set_group_to(members);
            post(insert_command(vrf, prefix, length, nexthop, 1));
          end else begin
            shared_ok = 0;
            for (int attempt = 0; attempt < 4 && !shared_ok; attempt++)
              if (pick_route(vrf, prefix, length) && same_cover(members, prefix, length))
                shared_ok = 1;
            if (shared_ok) begin
              set_group_to(members);
              post(delete_command(vrf, prefix, length, 1));
            end
          end
        end else if (pick < 93) begin
          post(read_status_command($urandom_range(12, 1)));
        end else if (pick < 96) begin
          int level;
          level = $urandom_range(7, 1);
          post(read_count_command(level, 8'($urandom_range(capacity_of(level) - 1))));
        end else begin
          int level;
          level = $urandom_range(7);
          post(read_entry_command(level, 1'($urandom_range(banks_of(level) - 1)), 11'($urandom())));
        end
        if ($urandom_range(9) == 0)
          wait_idle();
      end
      wait_idle();

      lookup.streaming = 0;
      lookup.drain();
      sweep(pool);
      check(lookup.errors == 0 && lookup.results > 10000, "random lookups_match",
            $sformatf("%0d errors in %0d results", lookup.errors, lookup.results));
      check(errors == 0, "random responses_match", $sformatf("%0d errors", errors));

      foreach (pool[i])
        post(clear_command(pool[i]));
      wait_idle();
      uniform_counts(counts, 0);
      check_nodes("random clear_frees_every_node", counts);
      check_lookup_counters("random lookup_counters");
      finish(5, 10000);
    endtask

    // ECC
    // Single-bit and double-bit errors at the root and at L1 to L7 of two
    // paths: VRF 5 in bank 0 and VRF 134 with its copies in the other banks.
    task lookup_status(output bit [31:0] values[4]);
      lookup.drain();
      for (int item = 8; item <= 11; item++)
        status_item(item, values[item - 8]);
    endtask

    task test_ecc();
      bit [31:0] host;
      bit [7:0] vrfs[2];
      bit [19:0] nexthops[2];
      bit banks[8];
      bit [10:0] words[8];
      bit [38:0] entries[8];
      bit [38:0] word;
      bit [38:0] corrupted;
      bit [31:0] earlier[4];
      bit [31:0] later[4];
      int depth;
      int bit_one;
      int bit_two;
      bit code_ok;
      bit raw_ok;
      bit single_ok;
      bit double_ok;
      bit update_ok;
      bit restore_ok;
      command_t command;

      power_up();
      host = 32'h1234_5678;
      vrfs = '{8'd5, 8'd134};
      nexthops = '{20'h51, 20'h53};
      lookup.vrfs = '{8'd5, 8'd134, 8'd6};
      lookup.add_route(host, 32);
      lookup.add_route(host, 16);

      run_command(insert_command(5, 32'h0, 0, 20'h50));
      run_command(insert_command(5, host, 16, 20'h52));
      run_command(insert_command(5, host, 32, 20'h51));
      run_command(share_command(134, 5));
      run_command(insert_command(134, host, 32, 20'h53));
      run_command(insert_command(134, host ^ 32'h1, 32, 20'h54));
      sweep('{8'd5, 8'd134});

      code_ok = 1;
      raw_ok = 1;
      single_ok = 1;
      double_ok = 1;
      update_ok = 1;
      restore_ok = 1;
      for (int path = 0; path < 2; path++) begin
        walk(vrfs[path], host, banks, words, entries, depth);
        if (depth != 7) begin
          report($sformatf("path of vrf %0d ends at level %0d", vrfs[path], depth));
          continue;
        end
        if (path == 1)
          for (int level = 3; level <= 7; level++)
            if (banks_of(level) == 2 && !banks[level])
              report($sformatf("copy of vrf 134 at L%0d is not in the other bank", level));
        for (int level = 0; level <= 7; level++) begin
          if (entries[level] != encode(entries[level][31:0])) begin
            code_ok = 0;
            report($sformatf("L%0d word %09h is not the code word of its data", level, entries[level]));
          end

          // one bit
          bit_one = (level * 7 + path * 3 + 2) % 39;
          corrupted = entries[level] ^ (39'd1 << bit_one);
          run_command(write_raw_command(level, banks[level], words[level], corrupted));
          read_entry(level, banks[level], words[level], word);
          if (word != corrupted)
            raw_ok = 0;
          lookup_status(earlier);
          for (int i = 0; i < 3; i++)
            lookup.send(vrfs[path], host, 1, 0, nexthops[path]);
          lookup_status(later);
          if (later[0] - earlier[0] != 3 || later[2] - earlier[2] != 3 || later[3] != earlier[3] ||
              later[1] != earlier[1]) begin
            single_ok = 0;
            report($sformatf("L%0d one-bit error: counter steps %0d %0d %0d %0d", level,
                             later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3]));
          end
          command = insert_command(vrfs[path], host, 32, nexthops[path]);
          run_command(command);
          if (response_status != ST_OK)
            update_ok = 0;

          // two bits
          bit_two = (bit_one + 11 + level) % 39;
          corrupted = entries[level] ^ (39'd1 << bit_one) ^ (39'd1 << bit_two);
          run_command(write_raw_command(level, banks[level], words[level], corrupted));
          lookup_status(earlier);
          for (int i = 0; i < 2; i++)
            lookup.send(vrfs[path], host, 0, 1, 0);
          lookup_status(later);
          if (later[0] - earlier[0] != 2 || later[3] - earlier[3] != 2 || later[2] != earlier[2] ||
              later[1] != earlier[1]) begin
            double_ok = 0;
            report($sformatf("L%0d two-bit error: counter steps %0d %0d %0d %0d", level,
                             later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3]));
          end
          command = insert_command(vrfs[path], host, 32, nexthops[path] + 20'h100);
          command.allowed = 8'(1 << ST_ECC);
          command.check_level = 1;
          command.level = 3'(level);
          run_command(command);

          // repair
          run_command(write_raw_command(level, banks[level], words[level], entries[level]));
          run_command(insert_command(vrfs[path], host, 32, nexthops[path]));
          read_entry(level, banks[level], words[level], word);
          if (word != entries[level])
            restore_ok = 0;
          lookup.send(vrfs[path], host, 1, 0, nexthops[path]);
          lookup.drain();
        end
      end
      check(code_ok, "ecc stored_words_are_code_words");
      check(raw_ok, "ecc read_entry_is_raw");
      check(single_ok, "ecc one_bit_corrected_and_counted");
      check(double_ok, "ecc two_bits_give_result_error");
      check(update_ok, "ecc update_through_corrected_entry");
      check(restore_ok, "ecc write_raw_repairs");

      // reserved kind
      walk(5, host, banks, words, entries, depth);
      run_command(write_raw_command(3, banks[3], words[3], encode(32'hC000_0000 | entries[3][19:0])));
      lookup_status(earlier);
      lookup.send(5, host, 0, 1, 0);
      lookup_status(later);
      check(later[3] - earlier[3] == 1 && later[2] == earlier[2], "ecc reserved_kind_is_an_error",
            $sformatf("error counter step %0d", later[3] - earlier[3]));
      command = insert_command(5, host, 32, 20'h99);
      command.allowed = 8'(1 << ST_ECC);
      command.check_level = 1;
      command.level = 3'd3;
      run_command(command);
      run_command(write_raw_command(3, banks[3], words[3], entries[3]));
      run_command(insert_command(5, host, 32, 20'h51));

      // A copy is written from corrected data: an entry beside the path, with
      // one bad check bit, comes out clean in the copy of its node
      walk(5, host, banks, words, entries, depth);
      read_entry(4, banks[4], words[4] ^ 11'h1, word);
      run_command(write_raw_command(4, banks[4], words[4] ^ 11'h1, word ^ 39'h10_0000_0000));
      run_command(share_command(6, 5));
      run_command(insert_command(6, host ^ 32'h2, 32, 20'h66));
      lookup.add_route(host ^ 32'h2, 32);
      walk(6, host, banks, words, entries, depth);
      read_entry(4, banks[4], words[4] ^ 11'h1, corrupted);
      check(corrupted == word && corrupted == encode(corrupted[31:0]), "ecc copy_is_corrected",
            $sformatf("copied word %09h, original %09h", corrupted, word));
      walk(5, host, banks, words, entries, depth);
      run_command(write_raw_command(4, banks[4], words[4] ^ 11'h1, word));
      run_command(clear_command(6));

      // A VRF that is not valid misses without using its root entry
      run_command(write_raw_command(0, 1, {7'(200 & 127), nibble_of(host, 0)}, encode(32'h4000_0077) ^ 39'h3));
      lookup_status(earlier);
      lookup.send(200, host, 0, 0, 0);
      lookup_status(later);
      check(later[1] - earlier[1] == 1 && later[3] == earlier[3], "ecc invalid_vrf_ignores_root_entry",
            $sformatf("miss step %0d error step %0d", later[1] - earlier[1], later[3] - earlier[3]));
      run_command(read_status_command(12));

      // refused raw accesses
      for (int level = 1; level <= 7; level++)
        if (banks_of(level) == 1) begin
          expect_command(read_entry_command(level, 1, 0), ST_BAD_COMMAND);
          expect_command(write_raw_command(level, 1, 0, 39'h7f_ffff_ffff), ST_BAD_COMMAND);
        end
      sweep('{8'd5, 8'd134, 8'd6});
      check(lookup.errors == 0, "ecc lookups_match", $sformatf("%0d errors", lookup.errors));
      check(errors == 0, "ecc responses_match", $sformatf("%0d errors", errors));
      finish(8, 100);
    endtask

    // CORE RESET
    // rst_n alone at the minimum width with commands queued and lookups in flight
    task test_core_reset();
      bit [31:0] value;
      bit        seen_zero;
      bit        reads_ok;
      bit [7:0]  status_tag;
      int counts[8];
      realtime fall_time;
      command_t command;

      power_up();
      lookup.vrfs = '{8'd0, 8'd1, 8'd2, 8'd9};
      lookup.offer_percent = 100;
      lookup.streaming = 1;
      build_host_table(0, 8, 20'h100);
      run_command(share_command(1, 0));
      run_command(share_command(2, 0));
      bus_write(REG_IRQ_ENABLE, 32'h3);

      // One response left waiting, then long updates queued behind it
      command = read_status_command(12);
      status_tag = command.word0[7:0];
      post(command);
      for (int i = 0; i < 6; i++)
        post(insert_command(8'(1 + i % 2), host_address(i) ^ 32'h1, 32, 20'h700 + 20'(i)));
      do
        bus_read(REG_STATUS, value);
      while (value[11:8] == 0);
      check(value[16] && value[11:8] == 1, "core_reset queued_before", $sformatf("STATUS %08h", value));

      // RSP0 read in each cycle from the fall on
      @(posedge vif.hclk);
      fork
        begin
          @(posedge vif.hclk);
          #(0.25);
          fall_time = $realtime;
          lookup.core_reset_seen();
          lookup.ready_check = 0;
          vif.rst_n = 0;
          repeat (6) @(posedge vif.clk);
          lookup.expect_not_ready = 1;
        end
      join_none
      for (int i = 0; i < 7; i++)
        master.add(0, REG_RSP0);
      master.run_now();
      seen_zero = 0;
      reads_ok = 1;
      for (int i = 0; i < 7; i++) begin
        value = master.replies[i].rdata;
        if (master.replies[i].error)
          reads_ok = 0;
        if (value == 0)
          seen_zero = 1;
        else if (seen_zero || !value[31] || value[27:24] != OP_READ_STATUS || value[7:0] != status_tag)
          reads_ok = 0;
        $display("NOTE RSP0 read %0d cycles after rst_n fell: %08h", i, value);
      end
      check(reads_ok && master.replies[6].rdata == 0, "DR3 response_reads_after_rst_n_fall");

      // While the core is in reset
      master.add(0, REG_STATUS);
      master.add(0, REG_RSP0);
      master.add(0, REG_RSP1);
      master.add(1, REG_CMD2, 32'h0);
      master.add(0, REG_ID);
      master.run();
      check(master.replies[0].rdata[16] == 0 && master.replies[0].rdata[3:0] == 0 &&
            master.replies[0].rdata[11:8] == 0 && master.replies[1].rdata == 0 && master.replies[2].rdata == 0 &&
            master.replies[3].error && !master.replies[4].error && master.replies[4].rdata == ID_VALUE,
            "core_reset port_during_reset",
            $sformatf("STATUS %08h RSP0 %08h RSP1 %08h CMD2 error %0b", master.replies[0].rdata,
                      master.replies[1].rdata, master.replies[2].rdata, master.replies[3].error));

      // Release 32 ns after the fall, then an access in the first cycle after
      if ($realtime < fall_time + 16.0 * hclk_period)
        #(fall_time + 16.0 * hclk_period - $realtime);
      lookup.expect_not_ready = 0;
      core_reset_scoreboard();
      vif.rst_n = 1;
      lookup.reset_window = 0;
      @(posedge vif.hclk);
      master.add(1, REG_CMD2, 32'h0);
      master.add(1, REG_CMD0, 32'h1357_9BDF);
      master.add(0, REG_CMD0);
      master.add(0, REG_CMD1);
      master.add(0, REG_IRQ_ENABLE);
      master.run_now();
      check(master.replies[0].error, "core_reset first_cycle_cmd2_refused");
      check(master.replies[1].error || master.replies[2].rdata == 32'h1357_9BDF, "core_reset early_write_not_lost",
            $sformatf("CMD0 write error %0b, read back %08h", master.replies[1].error, master.replies[2].rdata));
      check(master.replies[3].rdata == 0 && master.replies[4].rdata == 0, "core_reset fabric_registers_reset",
            $sformatf("CMD1 %08h IRQ_ENABLE %08h", master.replies[3].rdata, master.replies[4].rdata));
      wait_core_ready("core_reset queues_empty_after");

      // Nothing replayed, nothing left
      idle_hclk(1500);
      bus_read(REG_RSP0, value);
      check(value == 0, "core_reset no_response_replayed", $sformatf("RSP0 %08h", value));
      run_command(read_status_command(12));
      uniform_counts(counts, 0);
      check_nodes("core_reset table_empty", counts);
      lookup.streaming = 0;
      check_lookup_counters("core_reset counters_cleared");

      // A plain core reset, then a write and read in the first cycle after it
      lookup.streaming = 1;
      core_reset();
      @(posedge vif.hclk);
      master.add(1, REG_CMD0, 32'h2468_1357);
      master.add(0, REG_CMD0);
      master.run_now();
      $display("NOTE CMD0 write in the first cycle after rst_n rose: error %0b, read back %08h",
               master.replies[0].error, master.replies[1].rdata);
      check(master.replies[0].error || master.replies[1].rdata == 32'h2468_1357, "core_reset first_cycle_write_not_lost",
            $sformatf("CMD0 write error %0b, read back %08h", master.replies[0].error, master.replies[1].rdata));
      wait_core_ready("core_reset ready_again");

      // Back to work
      build_host_table(0, 4, 20'h200);
      run_command(share_command(2, 0));
      run_command(insert_command(2, host_address(1) ^ 32'h1, 32, 20'h777));
      uniform_counts(counts, 5);
      check_nodes("core_reset table_after", counts);
      lookup.streaming = 0;
      lookup.drain();
      sweep('{8'd0, 8'd1, 8'd2});
      check(lookup.errors == 0, "core_reset lookups_match", $sformatf("%0d errors", lookup.errors));
      check(errors == 0, "core_reset responses_match", $sformatf("%0d errors", errors));
      finish(8, 1000);
    endtask

    // FABRIC RESET
    // hresetn alone at the minimum width while a long command runs and five wait
    // STATUS is read in every cycle after the five first accesses, and
    // ready_cycle is the cycle with hresetn high in which CORE_READY first reads 1
    task fabric_reset_pulse(output bit [31:0] first_values[5], output bit first_errors[5], output int ready_cycle);
      @(posedge vif.hclk);
      vif.hresetn <= 0;
      fork
        begin
          master.add(1, REG_CMD0, 32'hDEAD_0001);
          master.add(1, REG_CMD2, 32'h0);
          master.add(1, REG_RSP_POP, 32'h0);
          master.add(0, REG_STATUS);
          master.run();
        end
        repeat (16) @(posedge vif.hclk);
      join
      vif.hresetn <= 1;
      master.add(1, REG_CMD0, 32'h2468_ACE0);
      master.add(0, REG_CMD0);
      master.add(0, REG_CMD1);
      master.add(0, REG_IRQ_ENABLE);
      master.add(0, REG_RSP0);
      for (int i = 5; i < 40; i++)
        master.add(0, REG_STATUS);
      master.run_now();
      for (int i = 0; i < 5; i++) begin
        first_values[i] = master.replies[i].rdata;
        first_errors[i] = master.replies[i].error;
      end
      ready_cycle = 0;
      for (int i = 39; i >= 5; i--)
        if (master.replies[i].rdata[16])
          ready_cycle = i + 1;
        else
          break;
      for (int i = 5; i < 40; i++)
        if (master.replies[i].error || (i + 1 < ready_cycle && master.replies[i].rdata[16]))
          ready_cycle = -1;
      $display("NOTE CORE_READY first read as 1 in cycle %0d with hresetn high", ready_cycle);
    endtask

    task test_fabric_reset();
      bit [31:0] value;
      bit [31:0] first_values[5];
      bit first_errors[5];
      int counts[8];
      int guard;
      int ready_cycle;
      command_t running;

      power_up();
      lookup.vrfs = '{8'd0, 8'd1, 8'd2};
      lookup.offer_percent = 100;
      lookup.streaming = 1;
      build_host_table(0, 4, 20'h100);
      run_command(share_command(1, 0));
      bus_write(REG_IRQ_ENABLE, 32'h2);

      running = insert_command(1, host_address(2) ^ 32'h1, 32, 20'h900);
      lookup.add_route(host_address(2) ^ 32'h1, 32);
      post(running);
      running = pending[0];
      for (int i = 0; i < 5; i++) begin
        post(insert_command(2, 32'h0B00_0000 + (i << 16), 16, 20'h910 + 20'(i)));
        lookup.add_route(32'h0B00_0000 + (i << 16), 16);
      end
      idle_hclk(20);
      bus_read(REG_STATUS, value);
      check(value[11:8] == 0 && value[3:0] <= 4'd3, "fabric_reset queued_before", $sformatf("STATUS %08h", value));

      // The stretch holds the queue flush 16 cycles past the release and the
      // fabric side leaves it 9 cycles later, so CORE_READY returns in cycle 26
      fabric_reset_pulse(first_values, first_errors, ready_cycle);
      check(ready_cycle >= 25 && ready_cycle <= 27, "fabric_reset core_ready_delay",
            $sformatf("CORE_READY in cycle %0d after hresetn rose", ready_cycle));
      check(!first_errors[0] && !first_errors[1] && first_values[1] == 32'h2468_ACE0, "DR2 first_cycle_access",
            $sformatf("CMD0 read back %08h", first_values[1]));
      check(first_values[2] == 0 && first_values[3] == 0 && first_values[4] == 0, "fabric_reset registers_reset",
            $sformatf("CMD1 %08h IRQ_ENABLE %08h RSP0 %08h", first_values[2], first_values[3], first_values[4]));

      // The running command completes and its response is dropped; the rest are lost
      model.rollback(running.version + 1);
      pending.delete();
      guard = 0;
      do begin
        bus_read(REG_STATUS, value);
        guard++;
      end while (value[3:0] != 4'd8 && guard < 1000);
      check(value[16] && value[3:0] == 4'd8 && value[11:8] == 0, "fabric_reset queues_empty_after",
            $sformatf("STATUS %08h", value));
      credits = 8;
      idle_hclk(1500);
      model.completed = model.version;
      bus_read(REG_RSP0, value);
      check(value == 0, "fabric_reset response_dropped", $sformatf("RSP0 %08h", value));
      uniform_counts(counts, 5);
      check_nodes("fabric_reset running_command_completed", counts);
      run_command(read_status_command(12));
      check(response_word1 == 2, "fabric_reset queued_commands_lost", $sformatf("%0d valid VRFs", response_word1));

      // Responses waiting at the reset are flushed too
      for (int i = 0; i < 3; i++)
        post(read_status_command(12));
      do
        bus_read(REG_STATUS, value);
      while (value[11:8] != 4'd3);
      fabric_reset_pulse(first_values, first_errors, ready_cycle);
      check(ready_cycle >= 25 && ready_cycle <= 27, "fabric_reset core_ready_delay_again",
            $sformatf("CORE_READY in cycle %0d after hresetn rose", ready_cycle));
      pending.delete();
      model.completed = model.version;
      idle_hclk(40);
      bus_read(REG_STATUS, value);
      check(value[11:8] == 0 && value[3:0] == 4'd8, "fabric_reset responses_flushed", $sformatf("STATUS %08h", value));
      credits = 8;
      idle_hclk(500);
      bus_read(REG_RSP0, value);
      check(value == 0, "fabric_reset no_command_replayed", $sformatf("RSP0 %08h", value));
      run_command(insert_command(2, 32'h0C00_0000, 8, 20'h920));
      lookup.add_route(32'h0C00_0000, 8);

      lookup.streaming = 0;
      lookup.drain();
      sweep('{8'd0, 8'd1, 8'd2});
      check(lookup.errors == 0 && lookup.results > 2000, "fabric_reset lookups_go_on",
            $sformatf("%0d errors in %0d results", lookup.errors, lookup.results));
      check(errors == 0, "fabric_reset responses_match", $sformatf("%0d errors", errors));
      finish(8, 2000);
    endtask

    // AHB
    task test_ahb();
      bit [31:0] value;
      bit [31:0] irq_status;
      bit ok;
      int earlier;
      bit [7:0] tags[3];
      command_t command;

      power_up();

      // back to back
      master.add(1, REG_CMD0, 32'hA5A5_0001);
      master.add(1, REG_CMD1, 32'h5A5A_0002);
      master.add(1, REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      master.add(0, REG_CMD0);
      master.add(0, REG_CMD1);
      master.add(0, REG_ID);
      master.add(0, REG_STATUS);
      master.add(0, REG_IRQ_ENABLE);
      master.add(1, REG_IRQ_ENABLE, 32'h0);
      master.add(0, REG_IRQ_STATUS);
      master.run();
      ok = 1;
      foreach (master.replies[i])
        if (master.replies[i].error)
          ok = 0;
      check(ok && master.replies[3].rdata == 32'hA5A5_0001 && master.replies[4].rdata == 32'h5A5A_0002 &&
            master.replies[5].rdata == ID_VALUE && master.replies[6].rdata[16] && master.replies[6].rdata[3:0] == 8 &&
            master.replies[7].rdata == 32'h3 && master.replies[9].rdata == 32'h2,
            "ahb back_to_back",
            $sformatf("CMD0 %08h CMD1 %08h STATUS %08h IRQ_ENABLE %08h IRQ_STATUS %08h", master.replies[3].rdata,
                      master.replies[4].rdata, master.replies[6].rdata, master.replies[7].rdata, master.replies[9].rdata));

      // a read right after a write of the same register
      master.add(1, REG_CMD1, 32'h1234_0003);
      master.add(0, REG_CMD1);
      master.add(1, REG_CMD1, 32'h1234_0004);
      master.add(0, REG_CMD1);
      master.run();
      check(master.replies[1].rdata == 32'h1234_0003 && master.replies[3].rdata == 32'h1234_0004, "ahb read_after_write",
            $sformatf("CMD1 %08h then %08h", master.replies[1].rdata, master.replies[3].rdata));

      // IDLE, BUSY, unselected and held transfers
      master.add(1, REG_CMD0, 32'h1111_1111);
      master.add(1, REG_CMD0, 32'h2222_2222, 3'd2, BUSY);
      master.add(1, REG_CMD0, 32'h3333_3333, 3'd2, IDLE);
      master.add(1, REG_CMD0, 32'h4444_4444, 3'd2, NONSEQ, 0);
      master.add(0, REG_CMD0, 0, 3'd2, SEQ);
      master.add(1, REG_CMD1, 32'h5555_5555, 3'd2, NONSEQ, 0);
      master.add(1, REG_CMD1, 32'h6666_6666, 3'd2, NONSEQ, 1, 2);
      master.add(0, REG_CMD1);
      master.run();
      check(master.replies[4].rdata == 32'h1111_1111 && master.replies[7].rdata == 32'h6666_6666 &&
            !master.replies[1].error && !master.replies[2].error && !master.replies[3].error,
            "ahb idle_busy_unselected_ignored",
            $sformatf("CMD0 %08h CMD1 %08h", master.replies[4].rdata, master.replies[7].rdata));

      // A push held by another slave's wait state is taken once
      command = read_status_command(12);
      tags[0] = command.word0[7:0];
      apply(command);
      master.add(1, REG_CMD0, command.word0);
      master.add(1, REG_CMD1, 0);
      master.add(0, REG_ID, 0, 3'd2, NONSEQ, 0);
      master.add(1, REG_CMD2, 0, 3'd2, NONSEQ, 1, 3);
      master.run();
      pending.push_back(command);
      command = read_status_command(12);
      tags[1] = command.word0[7:0];
      post(command);
      idle_hclk(200);
      bus_read(REG_STATUS, value);
      check(value[11:8] == 2, "ahb held_push_taken_once", $sformatf("STATUS %08h", value));
      master.add(0, REG_ID, 0, 3'd2, NONSEQ, 0);
      master.add(1, REG_RSP_POP, 0, 3'd2, NONSEQ, 1, 2);
      master.add(0, REG_RSP0);
      master.run();
      check(master.replies[2].rdata[31] && master.replies[2].rdata[7:0] == tags[1], "ahb held_pop_taken_once",
            $sformatf("RSP0 %08h", master.replies[2].rdata));
      void'(pending.pop_front());
      wait_idle();

      // ERROR cases, each followed at once by a read of CMD0
      bus_write(REG_CMD0, 32'hC0DE_0000);
      begin
        bit [11:0] addresses[$];
        bit        writes[$];
        bit [2:0]  sizes[$];
        bit        all_error;
        bit        unchanged;
        addresses = '{REG_CMD0, REG_CMD0, REG_CMD0, REG_ID, 12'h012, 12'h011, 12'h008, 12'h00C, 12'h01C, 12'h02C,
                      12'h038, 12'h03C, 12'h100, 12'hFFC, 12'h008, REG_ID, REG_STATUS, REG_RSP0, REG_RSP1,
                      REG_IRQ_STATUS, REG_CMD2, REG_RSP_POP, REG_CMD2};
        writes = '{1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 1};
        sizes = '{3'd1, 3'd0, 3'd3, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
                  3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd0};
        all_error = 1;
        unchanged = 1;
        foreach (addresses[i]) begin
          master.add(writes[i], addresses[i], 32'hFFFF_FFFF, sizes[i]);
          master.add(0, REG_CMD0);
          master.run();
          if (!master.replies[0].error || master.replies[1].error) begin
            all_error = 0;
            $display("NOTE access %0d to %03h (write %0b size %0d) gave error %0b", i, addresses[i], writes[i],
                     sizes[i], master.replies[0].error);
          end
          if (master.replies[1].rdata != 32'hC0DE_0000)
            unchanged = 0;
        end
        check(all_error, "ahb error_responses");
        check(unchanged, "ahb error_changes_nothing");
      end
      idle_hclk(100);
      bus_read(REG_STATUS, value);
      check(value[3:0] == 8 && value[11:8] == 0, "ahb error_pushes_nothing", $sformatf("STATUS %08h", value));

      // An ERROR with the next transfer kept in its second cycle
      master.add(0, 12'h008);
      master.add(1, REG_CMD1, 32'h7777_0000);
      master.requests[1].keep_on_error = 1;
      master.add(0, REG_CMD1);
      master.run();
      check(master.replies[0].error && !master.replies[1].error && master.replies[2].rdata == 32'h7777_0000,
            "ahb transfer_after_error_kept", $sformatf("CMD1 %08h", master.replies[2].rdata));

      // A pop reads nothing and a pop with nothing waiting is harmless
      command = read_status_command(12);
      post(command);
      idle_hclk(100);
      bus_read(REG_RSP_POP, value, 1);
      bus_read(REG_RSP0, value);
      check(value[31] && value[7:0] == command.word0[7:0], "ahb read_of_pop_pops_nothing", $sformatf("RSP0 %08h", value));
      wait_idle();
      bus_write(REG_RSP_POP, 0);
      bus_read(REG_STATUS, value);
      check(value[11:8] == 0 && value[3:0] == 8, "ahb pop_when_empty", $sformatf("STATUS %08h", value));

      // Interrupt follows its enable one cycle later
      bus_write(REG_IRQ_ENABLE, 32'h0);
      idle_hclk(3);
      master.add(1, REG_IRQ_ENABLE, 32'h2);
      master.run();
      @(posedge vif.hclk);
      value[0] = vif.irq;
      @(posedge vif.hclk);
      value[1] = vif.irq;
      check(value[1:0] == 2'b10, "ahb irq_one_cycle_after_enable", $sformatf("irq %0b then %0b", value[0], value[1]));
      bus_write(REG_IRQ_ENABLE, 32'h1);
      idle_hclk(3);
      value[0] = vif.irq;
      post(read_status_command(12));
      idle_hclk(200);
      value[1] = vif.irq;
      bus_read(REG_IRQ_STATUS, irq_status);
      check(value[1:0] == 2'b10 && irq_status == 32'h3, "ahb irq_response_waiting",
            $sformatf("irq %0b then %0b IRQ_STATUS %0h", value[0], value[1], irq_status));
      wait_idle();
      idle_hclk(3);
      check(vif.irq == 0, "ahb irq_clears_after_pop");
      bus_write(REG_IRQ_ENABLE, 32'h0);

      // Full queues: eight responses waiting hold eight commands, and a ninth push gets ERROR
      for (int i = 0; i < 8; i++)
        post(read_status_command(12));
      idle_hclk(400);
      bus_read(REG_STATUS, value);
      check(value[11:8] == 8 && value[3:0] == 8, "ahb response_queue_full", $sformatf("STATUS %08h", value));
      credits = 8;
      for (int i = 0; i < 8; i++)
        post(read_status_command(12));
      idle_hclk(100);
      bus_read(REG_STATUS, value);
      check(value[11:8] == 8 && value[3:0] == 0, "ahb command_queue_full", $sformatf("STATUS %08h", value));
      earlier = pending.size();
      post(read_status_command(12), 1);
      post(read_status_command(12), 1);
      check(pending.size() == earlier, "ahb cmd2_when_full_refused");
      wait_idle();
      check(responses >= 16 && errors == 0, "ahb cmd2_when_full_queues_nothing", $sformatf("%0d errors", errors));

      // Core reset alone: the port keeps answering
      @(posedge vif.hclk);
      lookup.ready_check = 0;
      vif.rst_n = 0;
      idle_hclk(5);
      master.add(0, REG_STATUS);
      master.add(0, REG_RSP0);
      master.add(0, REG_RSP1);
      master.add(1, REG_CMD2, 0);
      master.add(0, REG_ID);
      master.add(0, REG_IRQ_STATUS);
      master.run();
      check(master.replies[0].rdata[16] == 0 && master.replies[0].rdata[3:0] == 0 &&
            master.replies[0].rdata[11:8] == 0 && master.replies[1].rdata == 0 && master.replies[2].rdata == 0 &&
            master.replies[3].error && master.replies[4].rdata == ID_VALUE && master.replies[5].rdata[0] == 0,
            "ahb reads_during_core_reset",
            $sformatf("STATUS %08h RSP0 %08h RSP1 %08h CMD2 error %0b", master.replies[0].rdata,
                      master.replies[1].rdata, master.replies[2].rdata, master.replies[3].error));
      idle_hclk(12);
      core_reset_scoreboard();
      vif.rst_n = 1;
      wait_core_ready("ahb core_ready_after_reset");

      // DR2: the first cycle after hresetn rises
      @(posedge vif.hclk);
      vif.hresetn <= 0;
      repeat (16) @(posedge vif.hclk);
      vif.hresetn <= 1;
      master.add(1, REG_CMD1, 32'h0BAD_F00D);
      master.add(0, REG_CMD1);
      master.add(1, REG_IRQ_ENABLE, 32'h1);
      master.add(0, REG_IRQ_ENABLE);
      master.run_now();
      check(!master.replies[0].error && master.replies[1].rdata == 32'h0BAD_F00D && master.replies[3].rdata == 1,
            "DR2 write_read_first_cycle_after_hresetn",
            $sformatf("CMD1 %08h IRQ_ENABLE %08h", master.replies[1].rdata, master.replies[3].rdata));
      bus_write(REG_IRQ_ENABLE, 0);
      do
        bus_read(REG_STATUS, value);
      while (value[3:0] != 8);
      credits = 8;
      run_command(read_status_command(12));
      check(master.transfers > 100 && master.errors == 0, "ahb protocol_monitor",
            $sformatf("%0d transfers, %0d protocol errors", master.transfers, master.errors));
      check(errors == 0, "ahb responses_match", $sformatf("%0d errors", errors));
      finish(10, 0);
    endtask

    // COUNTS
    // VRF 1 has one L1 node whose sixteen entries point to L2 nodes 0 to 15.
    // Copying it raises the counts of sixteen neighbours back to back.
    task test_counts();
      int counts[8];
      int baseline[8];
      bit ok;

      power_up();
      lookup.vrfs = '{8'd1, 8'd2, 8'd3};
      lookup.offer_percent = 50;
      lookup.streaming = 1;
      for (int i = 0; i < 16; i++) begin
        post(insert_command(1, {4'h1, 4'(i), 24'h0}, 12, 20'h100 + 20'(i)));
        lookup.add_route({4'h1, 4'(i), 24'h0}, 12);
      end
      wait_idle();
      uniform_counts(counts, 0);
      counts[1] = 1;
      counts[2] = 16;
      check_nodes("counts setup", counts);
      check_count("counts new_node_written_to_one", 1, 0, 1);

      run_command(share_command(2, 1));
      check_count("counts share_raises", 1, 0, 2);

      // copy of the L1 node, then of L2 node 0
      run_command(insert_command(2, 32'h1001_0000, 16, 20'h77));
      lookup.add_route(32'h1001_0000, 16);
      counts[1] = 2;
      counts[2] = 17;
      counts[3] = 1;
      check_nodes("counts copy_nodes", counts);
      check_count("counts copy_lowers_old", 1, 0, 1);
      check_count("counts copy_written_to_one", 1, 1, 1);
      check_count("counts copied_child_lowered", 2, 0, 1);
      ok = 1;
      for (int node = 1; node < 16; node++) begin
        run_command(read_count_command(2, 8'(node)));
        if (response_word1 != 2) begin
          ok = 0;
          report($sformatf("L2 node %0d count %0d after the copy, expected 2", node, response_word1));
        end
      end
      check(ok, "counts neighbours_raised_back_to_back");
      check_count("counts copy_of_child", 2, 16, 1);
      check_count("counts leaf_pushed_node", 3, 0, 1);

      // release of the copy lowers the neighbours back to back
      run_command(clear_command(2));
      counts[1] = 1;
      counts[2] = 16;
      counts[3] = 0;
      check_nodes("counts clear_frees_copies", counts);
      ok = 1;
      for (int node = 0; node < 16; node++) begin
        run_command(read_count_command(2, 8'(node)));
        if (response_word1 != 1)
          ok = 0;
      end
      check(ok, "counts neighbours_lowered_back_to_back");

      // raise and lower of one count
      run_command(share_command(3, 1));
      run_command(share_command(3, 1));
      run_command(share_command(3, 3));
      check_count("counts share_twice_one_count", 1, 0, 2);
      run_command(clear_command(3));
      check_count("counts clear_lowers", 1, 0, 1);

      // fold and reuse: the node comes back with a count written at allocation
      run_command(delete_command(1, 32'h1000_0000, 12));
      counts[2] = 15;
      check_nodes("counts fold_frees_node", counts);
      run_command(insert_command(1, 32'h1000_0000, 12, 20'h1AA));
      counts[2] = 16;
      check_nodes("counts reuse", counts);
      check_count("counts reused_node_written_to_one", 2, 0, 1);

      // Four /26 routes with one next hop fill an L6 node, which folds into
      // its L5 entry. A route under that leaf, added in a sharing VRF, copies
      // the path down to L5 and leaf-pushes an L6 node that folds back at
      // once. The L5 copy keeps its other fifteen entries and stays.
      lookup.vrfs = '{8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd10, 8'd11};
      nodes_in_use(baseline);
      for (int i = 0; i < 4; i++) begin
        post(insert_command(4, {24'h2233_44, 2'(i), 6'h0}, 26, 20'h44));
        lookup.add_route({24'h2233_44, 2'(i), 6'h0}, 26);
      end
      wait_idle();
      counts = baseline;
      for (int level = 1; level <= 5; level++)
        counts[level]++;
      check_nodes("counts lifted_leaf", counts);
      run_command(share_command(5, 4));
      run_command(insert_command(5, 32'h2233_4400, 25, 20'h55));
      lookup.add_route(32'h2233_4400, 25);
      lookup.add_route(32'h2233_4000, 24);
      for (int level = 1; level <= 5; level++)
        counts[level]++;
      check_nodes("counts copy_kept_beside_folded_child", counts);
      lookup.send(5, 32'h2233_4000, 0, 0, 0);
      lookup.send(5, 32'h2233_4F00, 0, 0, 0);
      lookup.send(5, 32'h2233_4456, 1, 0, 20'h44);

      // Two hosts that part at L1, shared, and one deleted in the sharing
      // VRF: the copies from L7 up to L2 fold, the L1 copy keeps the other host
      post(insert_command(10, 32'h1234_5678, 32, 20'h101));
      post(insert_command(10, 32'h1A34_5678, 32, 20'h102));
      post(share_command(11, 10));
      lookup.add_route(32'h1234_5678, 32);
      lookup.add_route(32'h1A34_5678, 32);
      wait_idle();
      nodes_in_use(baseline);
      run_command(delete_command(11, 32'h1234_5678, 32));
      counts = baseline;
      counts[1]++;
      check_nodes("counts fold_stops_at_copy_with_other_child", counts);
      lookup.send(11, 32'h1A34_5678, 1, 0, 20'h102);
      lookup.send(11, 32'h1234_5678, 0, 0, 0);
      lookup.send(10, 32'h1234_5678, 1, 0, 20'h101);

      lookup.streaming = 0;
      lookup.drain();
      sweep('{8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd10, 8'd11});
      copy_error_steps(20, 21);
      check(lookup.errors == 0, "counts lookups_match", $sformatf("%0d errors", lookup.errors));
      check(errors == 0, "counts responses_match", $sformatf("%0d errors", errors));
      finish(12, 500);
    endtask

    // COPY ERROR
    // The copy of a shared L1 node with eight child pointers meets a two-bit
    // error in the node's last entry, after it has raised the counts of all
    // eight children. The insert ends with ECC at L1, the new node is freed
    // and the children's counts are lowered again. After a repair of the
    // entry the same insert copies the node. Part of the counts run.
    task copy_error_steps(bit [7:0] vrf, bit [7:0] sharer);
      int counts[8];
      int baseline[8];
      bit [38:0] word;
      bit [38:0] original;
      bit [7:0] node;
      bit [7:0] children[8];
      bit [10:0] last;
      bit ok;

      for (int i = 0; i < 8; i++) begin
        post(insert_command(vrf, {4'h1, 4'(i), 24'h0}, 12, 20'h200 + 20'(i)));
        lookup.add_route({4'h1, 4'(i), 24'h0}, 12);
      end
      wait_idle();
      run_command(share_command(sharer, vrf));

      // The shared L1 node, its eight children and its empty last entry
      read_entry(0, vrf[7], {vrf[6:0], 4'h1}, word);
      node = word[7:0];
      ok = word[31:30] == 2'd2;
      for (int i = 0; i < 8; i++) begin
        read_entry(1, node[7], {node[6:0], 4'(i)}, word);
        children[i] = word[7:0];
        if (word[31:30] != 2'd2)
          ok = 0;
      end
      last = {node[6:0], 4'hF};
      read_entry(1, node[7], last, original);
      check(ok && original == encode(32'h0), "counts copy_error_setup",
            $sformatf("L1 node %0d, last entry %09h", node, original));
      check_count("counts copy_error_shared_node", 1, node, 2);
      nodes_in_use(baseline);

      // The copy stops at entry 15
      run_command(write_raw_command(1, node[7], last, original ^ 39'h3));
      expect_command(insert_command(sharer, 32'h1001_0000, 16, 20'h77), ST_ECC, 1);
      check(response_status == ST_ECC && response_word0[18:16] == 3'd1, "counts copy_error_ecc_at_l1",
            $sformatf("RSP0 %08h", response_word0));
      check_nodes("counts copy_error_new_node_freed", baseline);
      check_count("counts copy_error_shared_node_kept", 1, node, 2);
      ok = 1;
      for (int i = 0; i < 8; i++) begin
        run_command(read_count_command(2, children[i]));
        if (response_word1 != 1) begin
          ok = 0;
          report($sformatf("L2 node %0d count %0d after the stopped copy, expected 1", children[i], response_word1));
        end
      end
      check(ok, "counts copy_error_children_lowered_again");

      // Repaired, the insert copies the L1 node and L2 node of its path and
      // leaf-pushes an L3 node
      run_command(write_raw_command(1, node[7], last, original));
      run_command(insert_command(sharer, 32'h1001_0000, 16, 20'h77));
      lookup.add_route(32'h1001_0000, 16);
      counts = baseline;
      for (int level = 1; level <= 3; level++)
        counts[level]++;
      check_nodes("counts copy_error_repaired_insert", counts);
      check_count("counts copy_error_shared_node_lowered", 1, node, 1);
      ok = 1;
      for (int i = 0; i < 8; i++) begin
        run_command(read_count_command(2, children[i]));
        if (response_word1 != ((i == 0) ? 1 : 2))
          ok = 0;
      end
      check(ok, "counts copy_error_children_shared_by_copy");
      sweep('{vrf, sharer});
    endtask

    // EXHAUST
    // 128 routes of length 8, one per root entry of VRFs 0 to 7, fill L1
    task fill_level_one(bit [19:0] base);
      for (int i = 0; i < 128; i++)
        post(insert_command(8'(i / 16), {4'(i), 28'h0}, 8, base + 20'(i)));
      wait_idle();
    endtask

    // Every node of L1 must hold a count of one
    task check_level_one_counts(string name);
      int earlier_errors;
      command_t command;
      earlier_errors = errors;
      for (int node = 0; node < 128; node++) begin
        command = read_count_command(1, 8'(node));
        command.check_data = 1;
        command.data = 1;
        post(command);
      end
      wait_idle();
      check(errors == earlier_errors, name, $sformatf("%0d counts differ from 1", errors - earlier_errors));
    endtask

    task empty_level_one();
      for (int i = 0; i < 128; i++)
        post(delete_command(8'(i / 16), {4'(i), 28'h0}, 8));
      wait_idle();
    endtask

    // Route number index, of length 20, with an L4 node of its own
    function bit [31:0] level_four_route(int index);
      return {8'h4B, 4'(index >> 4), 4'(index), 16'h0};
    endfunction

    task test_exhaust();
      int counts[8];
      int index;
      int as_expected;
      bit [38:0] entries[8];
      bit banks[8];
      bit [10:0] words[8];
      int depth;
      command_t command;

      power_up();
      lookup.vrfs = '{8'd0, 8'd3, 8'd7, 8'd8, 8'd20, 8'd21, 8'd22};
      lookup.offer_percent = 60;
      for (int i = 0; i < 16; i++)
        lookup.add_address({4'(i), 28'h0});
      lookup.streaming = 1;
      uniform_counts(counts, 0);

      // DR5: host routes in distinct /28s come and go without leaving nodes
      for (int i = 0; i < 8; i++) begin
        post(insert_command(3, 32'h0A01_0203 + (i << 4) + (i << 12), 32, 20'h300 + 20'(i)));
        lookup.add_route(32'h0A01_0203 + (i << 4) + (i << 12), 32);
      end
      wait_idle();
      nodes_in_use(counts);
      check(counts[1] == 1 && counts[7] == 8, "exhaust host_routes_in_place", counts_text(counts));
      for (int i = 0; i < 8; i++)
        post(delete_command(3, 32'h0A01_0203 + (i << 4) + (i << 12), 32));
      wait_idle();
      uniform_counts(counts, 0);
      check_nodes("DR5 nodes_in_use_zero", counts);
      post(insert_command(3, 32'h0, 0, 20'h3FF));
      for (int i = 0; i < 4; i++)
        post(insert_command(3, 32'h0A01_0203 + (i << 4) + (i << 12), 32, 20'h300 + 20'(i)));
      for (int i = 0; i < 4; i++)
        post(delete_command(3, 32'h0A01_0203 + (i << 4) + (i << 12), 32));
      wait_idle();
      check_nodes("DR5 nodes_in_use_zero_under_default", counts);

      // DR1 and NO_NODE: every L1 node allocated and its count read, the
      // level full, then every node folded and allocated again
      fill_level_one(20'h1000);
      check_level_one_counts("DR1 every_node_written_to_one");
      counts[1] = 128;
      check_nodes("exhaust level_full", counts);
      command = insert_command(8, 32'h0000_0000, 8, 20'h1FFF);
      command.allowed = 8'(1 << ST_NO_NODE);
      command.check_level = 1;
      command.level = 3'd1;
      run_command(command);
      check(response_status == ST_NO_NODE, "exhaust no_node_reported");
      check_nodes("exhaust no_node_loses_nothing", counts);
      run_command(delete_command(0, 32'h0000_0000, 8));
      counts[1] = 127;
      check_nodes("exhaust delete_frees", counts);
      run_command(insert_command(8, 32'h0000_0000, 8, 20'h1FFF));
      counts[1] = 128;
      check_nodes("exhaust repeat_after_free", counts);
      run_command(delete_command(8, 32'h0000_0000, 8));
      empty_level_one();
      counts[1] = 0;
      check_nodes("DR1 every_node_folded_and_free", counts);
      fill_level_one(20'h5000);
      check_level_one_counts("DR1 every_node_reused_with_count_one");
      // VRF 7 gives back sixteen L1 nodes for the next part
      run_command(clear_command(7));
      counts[1] = 112;
      check_nodes("exhaust clear_frees_sixteen", counts);

      // DR6: bank 0 of L3 full, then copies into bank 1
      for (int i = 0; i < 129; i++) begin
        post(insert_command(20, {8'(8'h10 + i / 16), 4'(i), 20'h0}, 16, 20'h2000 + 20'(i)));
        if (i % 16 == 0)
          lookup.add_route({8'(8'h10 + i / 16), 4'(i), 20'h0}, 16);
      end
      wait_idle();
      counts[1] = 113;
      counts[2] = 9;
      counts[3] = 129;
      check_nodes("exhaust bank_zero_full", counts);
      run_command(share_command(21, 20));
      run_command(share_command(22, 20));
      run_command(insert_command(21, 32'h1800_0100, 24, 20'h2400));
      lookup.add_route(32'h1800_0100, 24);
      walk(21, 32'h1800_0100, banks, words, entries, depth);
      check(depth >= 4 && entries[2][31:30] == 2'd2 && entries[2][7] == 1'b1, "DR6 copy_stays_in_bank_one",
            $sformatf("L2 entry %09h", entries[2]));
      run_command(insert_command(22, 32'h1000_0100, 24, 20'h2401));
      lookup.add_route(32'h1000_0100, 24);
      walk(22, 32'h1000_0100, banks, words, entries, depth);
      check(depth >= 4 && entries[2][31:30] == 2'd2 && entries[2][7] == 1'b1, "DR6 copy_goes_to_other_bank",
            $sformatf("L2 entry %09h", entries[2]));
      counts[1] = 115;
      counts[2] = 11;
      counts[3] = 131;
      counts[4] = 2;
      counts[5] = 2;
      check_nodes("exhaust copies_counted", counts);

      // Every node of L4, a two-bank level, on an empty table: one node of
      // each 32-node group is released and taken again while all the others
      // are in use, so the level must be full again after each
      lookup.streaming = 0;
      lookup.drain();
      core_reset();
      wait_core_ready("exhaust level_four_ready");
      for (int i = 0; i < capacity_of(4); i++)
        post(insert_command(30, level_four_route(i), 20, 20'h4000 + 20'(i)));
      wait_idle();
      uniform_counts(counts, 0);
      counts[1] = 1;
      counts[2] = 1;
      counts[3] = 16;
      counts[4] = capacity_of(4);
      check_nodes("exhaust level_four_full", counts);
      as_expected = 0;
      for (int group = 0; group < capacity_of(4) / 32; group++) begin
        index = group * 32 + (group * 7 + 3) % 32;
        expect_command(delete_command(30, level_four_route(index), 20), ST_OK);
        expect_command(insert_command(30, level_four_route(index), 20, 20'h4800 + 20'(group)), ST_OK);
        if (response_status == ST_OK)
          as_expected++;
        expect_command(insert_command(30, 32'h4C00_0000, 20, 20'h4FFF), ST_NO_NODE, 4);
        if (response_status == ST_NO_NODE)
          as_expected++;
      end
      check(as_expected == capacity_of(4) / 16, "exhaust level_four_every_group_reused",
            $sformatf("%0d of %0d commands as expected", as_expected, capacity_of(4) / 16));
      counts[2] = 2;
      counts[3] = 17;
      check_nodes("exhaust level_four_full_again", counts);
      for (int i = 0; i < capacity_of(4); i++)
        lookup.send_checked(30, level_four_route(i) | 32'(i));

      lookup.drain();
      check(lookup.errors == 0, "exhaust lookups_match", $sformatf("%0d errors", lookup.errors));
      check(errors == 0, "exhaust responses_match", $sformatf("%0d errors", errors));
      finish(12, 1000);
    endtask

    // REVIEW
    task test_review();
      int before_responses;
      int counts[8];
      int baseline[8];
      bit [31:0] value;
      bit [7:0] group[$];
      bit ok;

      power_up();
      lookup.vrfs = '{8'd0, 8'd1, 8'd2, 8'd7};
      lookup.offer_percent = 70;
      for (int i = 0; i < 16; i++)
        lookup.add_address({4'(i), 28'h0});
      lookup.streaming = 1;

      // DR1: a folded node comes back with its count written again. Every node
      // of L1 goes through this in the exhaust run.
      run_command(insert_command(0, 32'h5000_0000, 8, 20'h1001));
      check_count("DR1 count_written_at_allocation", 1, 0, 1);
      run_command(delete_command(0, 32'h5000_0000, 8));
      uniform_counts(counts, 0);
      check_nodes("DR1 fold_frees_node", counts);
      run_command(insert_command(1, 32'h6000_0000, 8, 20'h1002));
      check_count("DR1 reused_node_written_again", 1, 0, 1);
      post(clear_command(0));
      post(clear_command(1));
      wait_idle();

      // DR4: a common route changed in eight sharing VRFs with the shared flag
      lookup.vrfs = '{8'd20, 8'd21, 8'd24, 8'd27, 8'd28};
      build_host_table(20, 4, 20'h400);
      for (int vrf = 21; vrf <= 27; vrf++)
        post(share_command(8'(vrf), 20));
      post(set_group_command(0, 32'h0FF0_0000));
      wait_idle();
      nodes_in_use(baseline);
      post(insert_command(20, host_address(1), 32, 20'h4111, 1));
      post(insert_command(23, host_address(2), 24, 20'h4112, 1));
      post(insert_command(20, host_address(3) ^ 32'h1, 32, 20'h4113, 1));
      lookup.add_route(host_address(3) ^ 32'h1, 32);
      wait_idle();
      check_nodes("DR4 shared_flag_keeps_nodes", baseline);
      post(delete_command(20, host_address(3) ^ 32'h1, 32, 1));
      wait_idle();
      check_nodes("DR4 shared_delete_keeps_nodes", baseline);
      run_command(insert_command(21, host_address(1), 32, 20'h4114));
      nodes_in_use(counts);
      check(counts[7] == baseline[7] + 1, "DR4 private_insert_copies", counts_text(counts));
      sweep('{8'd20, 8'd21, 8'd24, 8'd27});

      // Second review (1): private routes come and go, MERGE gives the nodes back
      lookup.vrfs = '{8'd50, 8'd51, 8'd55, 8'd56};
      build_host_table(50, 3, 20'h500);
      for (int vrf = 51; vrf <= 56; vrf++)
        post(share_command(8'(vrf), 50));
      wait_idle();
      nodes_in_use(baseline);
      for (int vrf = 51; vrf <= 56; vrf++) begin
        post(insert_command(8'(vrf), host_address(2) ^ 32'h4, 32, 20'h5100 + 20'(vrf)));
        post(delete_command(8'(vrf), host_address(2) ^ 32'h4, 32));
      end
      wait_idle();
      nodes_in_use(counts);
      check(counts[1] == baseline[1] + 6 && counts[7] == baseline[7] + 6, "review1 private_copies_remain",
            counts_text(counts));
      ok = 1;
      for (int vrf = 51; vrf <= 56; vrf++) begin
        expect_command(merge_command(8'(vrf), 50, host_address(2) ^ 32'h4, 32), ST_OK);
        if (response_status != ST_OK)
          ok = 0;
      end
      check_nodes("review1 merge_recovers_pool", baseline);
      expect_command(merge_command(51, 50, host_address(2) ^ 32'h4, 32), ST_ABSENT);
      check(ok && response_status == ST_ABSENT, "review1 merge_twice_absent");
      sweep('{8'd50, 8'd51, 8'd55, 8'd56});

      // Second review (2): shared delete empties a shared node, shared insert reaches every VRF
      lookup.vrfs = '{8'd60, 8'd61, 8'd62, 8'd63};
      nodes_in_use(baseline);
      run_command(insert_command(60, 32'hC633_6401, 32, 20'h6001));
      for (int vrf = 61; vrf <= 63; vrf++)
        post(share_command(8'(vrf), 60));
      post(set_group_command(0, 32'h0));
      post(set_group_command(1, 32'hF000_0000));
      wait_idle();
      run_command(delete_command(60, 32'hC633_6401, 32, 1));
      counts = baseline;
      counts[1] = baseline[1] + 1;
      check_nodes("review2 shared_node_kept_empty", counts);
      run_command(insert_command(60, 32'hC633_6402, 32, 20'h6002, 1));
      lookup.add_route(32'hC633_6402, 32);
      for (int level = 1; level <= 7; level++)
        counts[level] = baseline[level] + 1;
      check_nodes("review2 shared_insert_builds_once", counts);
      for (int vrf = 60; vrf <= 63; vrf++)
        lookup.send(8'(vrf), 32'hC633_6402, 1, 0, 20'h6002);
      lookup.drain();

      // Second review (3): a shared default route reaches every VRF of the group
      run_command(insert_command(61, 32'h0, 0, 20'h6000, 1));
      lookup.add_route(32'h0, 0);
      for (int vrf = 60; vrf <= 63; vrf++) begin
        lookup.send(8'(vrf), 32'h0102_0304, 1, 0, 20'h6000);
        lookup.send(8'(vrf), 32'hC633_6403, 1, 0, 20'h6000);
        lookup.send(8'(vrf), 32'hC633_6402, 1, 0, 20'h6002);
      end
      lookup.drain();
      check_nodes("review3 default_route_adds_no_nodes", counts);
      sweep('{8'd60, 8'd61, 8'd62, 8'd63});

      // DR7: SHARE from a VRF that the core reset left unwritten
      lookup.vrfs = '{8'd40, 8'd41, 8'd42};
      build_host_table(40, 4, 20'h700);
      lookup.streaming = 0;
      lookup.drain();
      core_reset();
      wait_core_ready("DR7 core_ready");
      lookup.streaming = 1;
      run_command(share_command(41, 40));
      run_command(read_status_command(12));
      check(response_word1 == 1, "DR7 share_from_invalid_makes_one_valid", $sformatf("%0d valid", response_word1));
      uniform_counts(counts, 0);
      check_nodes("DR7 share_from_invalid_raises_nothing", counts);
      build_host_table(42, 4, 20'h720);
      run_command(insert_command(41, host_address(9), 32, 20'h741));
      lookup.add_route(host_address(9), 32);
      nodes_in_use(counts);
      check(counts[1] == 5 && counts[7] == 5, "DR7 nodes_after_inserts", counts_text(counts));
      sweep('{8'd40, 8'd41, 8'd42});

      // Second review (4): hresetn falls just before and just after an hclk edge, queue empty
      lookup.vrfs = '{8'd42, 8'd41};
      for (int i = 1; i <= 8; i++)
        post(insert_command(42, host_address(5), 32, 20'h750 + 20'(i)));
      lookup.add_route(host_address(5), 32);
      wait_idle();
      nodes_in_use(baseline);
      for (int variant = 0; variant < 2; variant++) begin
        @(posedge vif.hclk);
        #(hclk_period - (variant == 0 ? 0.05 : 0.0) + (variant == 1 ? 0.05 : 0.0));
        vif.hresetn = 0;
        repeat (16) @(posedge vif.hclk);
        vif.hresetn <= 1;
        idle_hclk(600);
        bus_read(REG_STATUS, value);
        check(value[11:8] == 0 && value[3:0] == 8 && value[16], $sformatf("review4 queues_after_reset_%0d", variant),
              $sformatf("STATUS %08h", value));
        bus_read(REG_RSP0, value);
        check(value == 0, $sformatf("review4 no_stale_command_%0d", variant), $sformatf("RSP0 %08h", value));
      end
      credits = 8;
      check_nodes("review4 table_unchanged", baseline);
      sweep('{8'd42});

      // Second review (5): with both queues full, pushes get ERROR and the bus never hangs
      read_credits();
      for (int i = 0; i < 8; i++)
        post(insert_command(42, host_address(6) ^ 32'(i), 32, 20'h760 + 20'(i)));
      do
        bus_read(REG_STATUS, value);
      while (value[11:8] != 4'd8);
      credits = 8;
      for (int i = 8; i < 16; i++)
        post(insert_command(42, host_address(6) ^ 32'(i), 32, 20'h760 + 20'(i)));
      lookup.add_route(host_address(6), 28);
      ok = 1;
      for (int i = 0; i < 6; i++) begin
        int earlier;
        earlier = master.error_replies;
        post(read_status_command(12), 1);
        if (master.error_replies != earlier + 1)
          ok = 0;
      end
      check(ok && master.errors == 0, "review5 full_queue_error_no_hang");
      before_responses = responses;
      wait_idle();
      check(responses == before_responses + 16 && errors == 0, "review5 queued_commands_all_answered",
            $sformatf("%0d responses, %0d errors", responses - before_responses, errors));

      lookup.streaming = 0;
      lookup.drain();
      check(lookup.errors == 0, "review lookups_match", $sformatf("%0d errors", lookup.errors));
      check(errors == 0, "review responses_match", $sformatf("%0d errors", errors));
      finish(20, 1000);
    endtask

    // CASES
    // Traces of the reference model, each after a core reset: commands one at
    // a time with their expected responses, then keys with their results,
    // then READ_STATUS of every item
    // Pushes the commands of a case with up to eight outstanding and takes
    // their responses in order
    task raw_commands(bit [95:0] commands[1024], int count, ref bit [63:0] responses[1024]);
      int pushed;
      int answered;
      int guard;
      pushed = 0;
      answered = 0;
      guard = 0;
      read_credits();
      while (answered < count && guard < 1000000) begin
        guard++;
        if (pushed < count && credits > 0) begin
          master.add(1, REG_CMD0, commands[pushed][31:0]);
          master.add(1, REG_CMD1, commands[pushed][63:32]);
          master.add(1, REG_CMD2, commands[pushed][95:64]);
          master.run();
          if (master.replies[2].error)
            report($sformatf("CMD2 write of case command %024h refused", commands[pushed]));
          pushed++;
          credits--;
          continue;
        end
        master.add(0, REG_RSP0);
        master.add(0, REG_RSP1);
        master.add(0, REG_STATUS);
        master.run();
        credits = int'(master.replies[2].rdata[3:0]);
        if (master.replies[0].rdata[31]) begin
          responses[answered] = {master.replies[1].rdata, master.replies[0].rdata};
          answered++;
          bus_write(REG_RSP_POP, 0);
        end
      end
      if (answered < count)
        report($sformatf("case stopped after %0d of %0d responses", answered, count));
    endtask

    task run_case(string name);
      bit [31:0] sizes[3];
      bit [95:0] commands[1024];
      bit [63:0] expected[1024];
      bit [39:0] keys[4096];
      bit [21:0] results[4096];
      bit [95:0] post_commands[16];
      bit [63:0] post_expected[16];
      bit [63:0] responses[1024];
      int wrong_responses;
      int wrong_post;
      int lookup_errors;
      string path;

      path = {"tests/cases/", name};
      $readmemh({path, ".len.hex"}, sizes);
      $readmemh({path, ".cmd.hex"}, commands);
      $readmemh({path, ".rsp.hex"}, expected);
      $readmemh({path, ".key.hex"}, keys);
      $readmemh({path, ".res.hex"}, results);
      $readmemh({path, ".post.cmd.hex"}, post_commands);
      $readmemh({path, ".post.rsp.hex"}, post_expected);
      if (sizes[0] == 0 || sizes[0] > 1024 || sizes[1] > 4096 || sizes[2] > 16) begin
        check(0, {"cases ", name, "_sizes"}, $sformatf("%0d commands %0d keys %0d post", sizes[0], sizes[1], sizes[2]));
        return;
      end

      lookup.streaming = 0;
      lookup.drain();
      core_reset();
      wait_core_ready({"cases ", name, "_ready"});
      lookup_errors = lookup.errors;

      raw_commands(commands, int'(sizes[0]), responses);
      wrong_responses = 0;
      for (int i = 0; i < int'(sizes[0]); i++) begin
        if (responses[i] != expected[i]) begin
          wrong_responses++;
          if (wrong_responses <= 5)
            $display("NOTE case %s command %0d %024h: response %016h, expected %016h", name, i, commands[i],
                     responses[i], expected[i]);
        end
      end
      check(wrong_responses == 0, {"cases ", name, "_responses"},
            $sformatf("%0d of %0d responses differ", wrong_responses, sizes[0]));

      for (int i = 0; i < int'(sizes[1]); i++)
        lookup.send(keys[i][39:32], keys[i][31:0], results[i][20], results[i][21], results[i][19:0]);
      lookup.drain();
      check(lookup.errors == lookup_errors, {"cases ", name, "_lookups"},
            $sformatf("%0d of %0d lookups differ", lookup.errors - lookup_errors, sizes[1]));

      for (int i = 0; i < int'(sizes[2]); i++)
        commands[i] = post_commands[i];
      raw_commands(commands, int'(sizes[2]), responses);
      wrong_post = 0;
      for (int i = 0; i < int'(sizes[2]); i++) begin
        if (responses[i] != post_expected[i]) begin
          wrong_post++;
          $display("NOTE case %s status item %0d: response %016h, expected %016h", name, i + 1, responses[i],
                   post_expected[i]);
        end
      end
      check(wrong_post == 0 && sizes[2] > 0, {"cases ", name, "_status"},
            $sformatf("%0d of %0d status items differ", wrong_post, sizes[2]));
    endtask

    task test_cases();
      string names[$];
      string only;
      // random_mix is left out of the default list for run time, since the
      // random run covers the same ground; +case=random_mix replays it
      names = '{"unshare_mix", "share_group_mix", "exhaustion", "ecc"};
      if ($value$plusargs("case=%s", only))
        names = '{only};
      power_up();
      foreach (names[i])
        run_case(names[i]);
      check(errors == 0, "cases bench_errors", $sformatf("%0d errors", errors));
      finish(3 * names.size(), 30);
    endtask

  endclass

endpackage
