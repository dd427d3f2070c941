yosys -import

set top     $::env(SYNTH_TOP)
set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# LIBRARIES
set stat_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(STAT_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend stat_args -liberty $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
set slang_args [list --threads 4 --ignore-assertions --keep-hierarchy --top $top]
foreach {name value} $::env(SYNTH_PARAMS) {
  lappend slang_args -G $name=$value
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# No full-adder map and no ABC pass inside synth, so the delay mapping below
# sees the whole arithmetic.
synth -top $top -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(SYNTH_EXTRA_MAP)
chformal -remove
delete t:\$print
opt -purge

# FLOP MAPPING
# Name each register after the net it drives before mapping, so the names
# survive into the netlist and the equivalence check.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt
setundef -zero

# CELL MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

set abc_liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend abc_liberty -liberty $lib
}
set script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize {D};dnsize {D};stime -p"
abc -script $script -D $::env(ABC_DELAY_PS) -constr $out/abc.constr {*}$abc_liberty {*}$dont_use
splitnets
opt_clean -purge

# REPORTS BY MODULE
tee -q -o $reports/synth_stat_modules.txt stat {*}$stat_args

# FLAT NETLIST
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
splitnets
opt_clean -purge

# Hardened blocks are instantiated without parameters, which the timer's
# netlist reader does not take
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

tee -q -o $reports/synth_check.txt check -mapped
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
tee -q -o $reports/synth_stat.json stat -json {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
