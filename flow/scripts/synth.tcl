yosys -import

set top $::env(LEVEL)
set out $::env(OUT_DIR)

# LIBRARIES
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# SOURCES
# A file that only models a memory is left out, because the memory is its
# Liberty cell here.
set sources {}
foreach file $::env(SYNTH_FILES) {
  set handle [open $file]
  set modules [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]]
  close $handle
  set own 0
  foreach {match name} $modules {
    if {$name ni $::env(MACROS)} {
      set own 1
    }
  }
  if {$own} {
    lappend sources $file
  } else {
    log "Left out memory model $file"
  }
}

set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang --top $top --ignore-assertions -j $::env(THREADS) {*}$blackboxes {*}$sources
hierarchy -check -top $top

# The partition's netlist and abstract take no parameters.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    setparam -unset [string range $name 11 end] t:$module
  }
}

# GENERIC SYNTHESIS
# ABC runs once, after flop mapping, with a delay target.
synth -top $top -flatten -noabc
chformal -remove
opt -purge

# FLOPS
# Flops keep their register names for equivalence and scan.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(SLOW_DFF_LIB) {*}$dont_use
opt
setundef -zero

# GATES
# Three rounds of balancing and SOP restructuring take the counters' carry
# chains down to a logarithmic depth, which the plain delay mapping doesn't.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

set cell_libs {}
foreach lib $::env(SLOW_CELL_LIBS) {
  lappend cell_libs -liberty $lib
}
abc -script flow/scripts/abc_delay.script -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$cell_libs {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# CHECKS AND REPORTS
tee -o $out/1_synth.check check
check -assert -mapped

set stat_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/1_synth.stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

exec $::env(PYTHON) flow/scripts/synth_stat.py $out/1_synth.stat.json --top $top --macros $::env(MACROS) \
  --liberty {*}$::env(SLOW_LIB_FILES) > $out/1_synth.stat
