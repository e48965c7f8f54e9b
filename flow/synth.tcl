source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Cells of the excluded flavour stay out of mapping, so only the resizer's
# Vt swap on failing paths can bring them in.
set excluded_cells [list -dont_use *_ASAP7_75t_$::env(SYNTH_EXCLUDED_VT)]

# COARSE AND FINE
# Flat synthesis would merge equal registers of different units, such as
# the per-level copies of the engine's buses, into one flop that drives the
# whole row. Registers are kept through the merging passes, so each stays
# with its own level.
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
yosys proc

# MEMORIES
# Register arrays become flip-flops before any optimization. Left to the
# memory passes, a queue's storage lost its constant bits first and its
# flip-flops were then numbered without them, so every bit above the first
# constant one carried the name of another.
memory_collect
memory_map

flatten

# CONSTANT BIT OF THE COPY UNIT'S COUNT CODE
# The code has no reset, and its bit 1 is only ever written with 1, so opt_dff
# would fold that flop into a constant and leave the RTL comparison a register
# without a partner. A zero initial value keeps the flop. The value goes again
# once flops are mapped, since the kit's flops have no initial state.
select -assert-count 1 w:u_engine.copy.count_code
setattr -set init 2'b00 w:u_engine.copy.count_code
setattr -set keep 1 t:*dff*

# Registers stay out of ROM read ports (-nordff). memory_dff moved the
# command decoder's arg register into the port of its two-bank table, and
# the flop left behind had no counterpart in the RTL.
synth -top $::env(DESIGN_NAME) -run coarse:fine -nordff {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
setattr -unset keep t:*DFF*
opt_dff
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# CLOCK GATES
# The test enable is tied low here and taken to scan_en when scan is stitched.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean

# FLIP-FLOPS
# DFFHQx4 is in DONT_USE_CELLS, so every register maps to the DFFHQN family,
# which has SDFH scan twins.
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$excluded_cells
setattr -unset init w:*
opt
setundef -zero

# LOGIC
abc {*}$abc_args {*}$excluded_cells
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
