# Flat synthesis of the chip, pads and SRAMs kept as cells
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# SRAM input registers
# Each unit keeps its own registers in front of its SRAMs, so that they can be
# placed at the macro's pins. Merged, one write data flop drove three SRAMs on
# both sides of the core, and repair_design took about 10 s on each such net.
select -set sram_inputs t:sram_1p* {%ci2:+[enable,write,addr,wdata,wmask,Q]}
setattr -set keep 1 @sram_inputs {t:$dff} {t:$adff} {t:$aldff} {t:$dffe} {t:$adffe} {t:$aldffe} %u %u %u %u %u %i

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Generic synthesis
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
delete {t:$print}

# Register names
# Every flop is named after the register bit that it drives, so that scan
# stitching, the chain file and timing reports can find it by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}
opt -purge

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Logic
setundef -zero
set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
