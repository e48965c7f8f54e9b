# MODE
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "andrias_lpm.sdc: unknown mode '$mode', expected func or shift"
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {$mode eq "shift" ? 300 : 30}] [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# FABRIC CLOCK
set fabric_period [expr {$mode eq "shift" ? 10000 : 2000}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup [expr {$mode eq "shift" ? 300 : 60}] [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# SCAN ENABLE
# Functional mode holds the scan muxes and clock gate test pins on their functional inputs.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode times only the chains. The scan flops' own SE pins are held
    # at 1 rather than the port, because OpenSTA passes no clock through an
    # ICG whose SE is held at 1, which would leave every gated register and
    # its chain untimed.
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

# PORT DRIVERS AND LOADS
# A BUFx4 stands for the neighbouring block's port buffer, and 4 fF for a short wire and one register input.
# Timing views are written without drivers, because a driver on clk would be counted into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# GRADE
if {[info exists ::env(GRADE_SDC)]} {
    set grade_sdc $::env(GRADE_SDC)
} else {
    set grade_sdc build/grade/grade.sdc.tcl
}
if {![file exists $grade_sdc]} {
    error "andrias_lpm.sdc: $grade_sdc is missing; run 'make grade' first"
}
source $grade_sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# KEY AND RESULT, WEST EDGE
set key_inputs [get_ports {key_valid key_vrf[*] key_addr[*]}]
set_input_delay {*}$core_outside -max 590 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set core_outputs [get_ports {key_ready result_*}]
set_output_delay {*}$core_outside -max 590 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB, RESET AND IRQ, NORTH EDGE
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric_outside -max 900 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric_outside -max 900 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# SCAN, SOUTH EDGE
# Each scan_in is timed on the clock of the first flop of its chain, found
# through the port buffers. Before the chains are stitched every scan_in is
# on clk.
set fabric_registers {}
foreach cell [all_registers -clock hclk -cells] {
    dict set fabric_registers [get_full_name $cell] 1
}
set core_scan_inputs [get_ports scan_en]
set fabric_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
    set head_clock clk
    set nets [get_nets -quiet [get_full_name $port]]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[dict exists $fabric_registers [get_full_name $cell]]} {
                set head_clock hclk
            }
        }
        set nets $next
    }
    if {$head_clock eq "hclk"} {
        lappend fabric_scan_inputs $port
    } else {
        lappend core_scan_inputs $port
    }
}
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
if {[llength $fabric_scan_inputs]} {
    set_input_delay {*}$fabric_outside -max 3000 $fabric_scan_inputs
    set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
}
# Each scan_out is timed on the clock of the last flop of its chain, found
# back through the port buffers. Before the chains are stitched every
# scan_out is on clk.
set core_scan_outputs {}
set fabric_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
    set tail_clock clk
    set nets [get_nets -quiet [get_full_name $port]]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == output"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            } elseif {[dict exists $fabric_registers [get_full_name $cell]]} {
                set tail_clock hclk
            }
        }
        set nets $next
    }
    if {$tail_clock eq "hclk"} {
        lappend fabric_scan_outputs $port
    } else {
        lappend core_scan_outputs $port
    }
}
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {[llength $fabric_scan_outputs]} {
    set_output_delay {*}$fabric_outside -max 3000 $fabric_scan_outputs
    set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
}
if {$mode eq "func"} {
    # The tester strobes scan_out only while shifting. In functional mode it follows
    # the last register of each chain and nothing outside reads it.
    set_false_path -to [get_ports {scan_out[*]}]
    # Scan inputs are captured only while shifting. Here scan_en is held at 0,
    # and the scan check shows every flop's SE on the scan_en tree, so no SI
    # reaches a flop. The shift mode times the chain paths within each clock.
    foreach {clock peer} {clk hclk hclk clk} {
        set scan_flops {}
        foreach cell [all_registers -clock $clock -cells] {
            if {[string match SDFH* [get_property $cell ref_name]]} { lappend scan_flops $cell }
        }
        if {![llength $scan_flops]} continue
        set scan_pins [get_pins -of_objects $scan_flops -filter "name == SI"]
        # Chain paths within one clock, captured only in shift mode
        set_false_path -from [get_clocks $clock] -to $scan_pins
        # Where a chain passes between the clocks, the path stays bounded to one
        # core period, as every crossing does
        set_max_delay -ignore_clock_latency 909 -from [get_clocks $peer] -to $scan_pins
        # Chain paths between the clocks, unrelated clocks, no hold check
        set_false_path -hold -from [get_clocks $peer] -to $scan_pins
    }
} else {
    # Shift mode holds SE at 1 on every scan flop (case analysis above), and
    # the scan flop's function then takes SI alone, so no D pin captures while
    # the chains shift. Paths from the other clock into the D pins, such as
    # those into the synchronizers' first stages, keep their setup bound but
    # have no hold check, as the two shift clocks are unrelated.
    foreach {clock peer} {clk hclk hclk clk} {
        set scan_flops {}
        foreach cell [all_registers -clock $clock -cells] {
            if {[string match SDFH* [get_property $cell ref_name]]} { lappend scan_flops $cell }
        }
        if {![llength $scan_flops]} continue
        set_false_path -hold -from [get_clocks $peer] -to [get_pins -of_objects $scan_flops -filter "name == D"]
    }
}

# CHIP RESET
# rst_n is asynchronous and reaches only the first stage of its synchronizer. The
# input delay only gives it a clock, and the bound keeps its wire within one core
# period. Its hold check has no meaning.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# Every crossing between clk and hclk lands on the first stage of a two-flop
# synchronizer: the Gray pointers of both queues and the reset views. Paths from the
# other clock are held to one core period, so the bits of a pointer arrive within
# one core cycle of each other, and have no hold check because the clocks are
# unrelated. Same-domain paths into these stages (their own reset) stay timed.
if {$mode eq "func"} {
    proc sync_first_stages {clock} {
        set stages {}
        foreach cell [all_registers -clock $clock -cells] {
            set name [string map {\\ ""} [get_full_name $cell]]
            if {[string match {*.first[$[]*} $name]} { lappend stages $cell }
        }
        return $stages
    }
    set core_first_stages [sync_first_stages clk]
    set fabric_first_stages [sync_first_stages hclk]
    # An empty list would turn each bound below into one on every path of the
    # clock, so it stops the constraints instead.
    if {![llength $core_first_stages] || ![llength $fabric_first_stages]} {
        error "andrias_lpm.sdc: no synchronizer first stage found in one of the clock domains"
    }

    # Fabric to core synchronizers, one core period
    set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to $core_first_stages
    # Fabric to core synchronizers, clocks unrelated
    set_false_path -hold -from [get_clocks hclk] -to $core_first_stages
    # Core to fabric synchronizers, one core period
    set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to $fabric_first_stages
    # Core to fabric synchronizers, clocks unrelated
    set_false_path -hold -from [get_clocks clk] -to $fabric_first_stages

    # A queue's words are written in one domain and copied into the other domain's
    # read register only once the synchronized write pointer shows them, so they are
    # stable when captured. Same bound, no hold check. Paths from the words within
    # their own domain stay timed.
    foreach {clock peer} {hclk clk clk hclk} {
        set queue_words {}
        foreach cell [all_registers -clock $clock -cells] {
            if {[string match {*.storage*} [get_full_name $cell]]} { lappend queue_words $cell }
        }
        if {![llength $queue_words]} {
            error "andrias_lpm.sdc: no queue storage register found in the $clock domain"
        }
        # Queue words into the other domain's read register, one core period
        set_max_delay -ignore_clock_latency 909 -from $queue_words -to [get_clocks $peer]
        # Queue words are stable when the other domain takes them
        set_false_path -hold -from $queue_words -to [get_clocks $peer]
    }
}
