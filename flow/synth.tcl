# ==============================================================================
# synth.tcl : flat Yosys synthesis to ASAP7 LVT and SLVT cells
# ==============================================================================

yosys -import
source flow/platform.tcl
file mkdir $build_dir/lib $report_dir

set gate_min_size 4                ;# smallest register group worth a clock gate
set slvt_limit    0.32

# Run-time copies of the slow corner
set comb_libs {}
foreach lib [corner_libs SS] {
  set name [file tail [regsub {\.gz$} $lib ""]]
  set copy $build_dir/lib/$name
  if {![file exists $copy]} {
    if {[file extension $lib] eq ".gz"} {
      exec gzip -dc $lib > $copy
    } else {
      file copy $lib $copy
    }
  }
  read_liberty -lib $copy
  if {[string match *SEQ_LVT* $name]} {
    set flop_lib $copy
  } elseif {![string match *SEQ* $name] && ![string match fake* $name]} {
    lappend comb_libs $copy
  }
}

# Sources
set rtl_files $::env(RTL_FILES)
# FFT_WIDTH overrides the RTL default only where make is given another width
set parameter_args {}
if {$fft_width ne ""} {
  lappend parameter_args -G FFT_WIDTH=$fft_width
}
read_slang --top $design_top {*}$parameter_args --ignore-assertions {*}$rtl_files
hierarchy -check -top $design_top

# Coarse synthesis, flat
synth -flatten -top $design_top -run :fine

# The NCO's adders and the guard correlation's sums are mapped on their own.
# In the flat network ABC's area recovery lets every path grow to the
# network's critical delay, which turned the landing adders into ripple
# chains of 25 cells.
set own_maps {}
foreach unit {landing_sum phase_step correlation_sum} {
  set cells "t:* a:src=*iqc_${unit}.sv:* %i"
  select -assert-min 3 {*}$cells
  submod -name $unit {*}$cells
  select -assert-mod-count 1 $unit
  lappend own_maps $unit
}
setattr -mod -set keep_hierarchy 1 {*}$own_maps

# Clock gates
# A register written 'if (reset) ... else if (enable)' gives a flop whose reset
# overrides its enable, which clockgate does not take. Fold the reset into the
# data and the enable first, so that the gate stays open during reset.
dffunmap -srst-only
opt -nosdff -full
memory_map
opt -nosdff -full
techmap
opt -nosdff -fast
clockgate -pos {*}$clock_gate -tie_lo SE -min_net_size $gate_min_size

# Fine synthesis
synth -top $design_top -run fine: -noabc

# Registers keep their RTL names for equivalence
splitnets
yosys rename -wire t:\$_*DFF*

# Flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping
set constraints $build_dir/lib/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $comb_libs {
  lappend liberty_args -liberty $lib
}

# Five rounds of choice-based mapping for the best delay, then buffering and
# sizing. LVT and SLVT are both offered; the SLVT share is counted below and
# held to its limit.
set round {&st &syn2 {&if -g -K 6} &synch2 &nf}
set abc_steps [concat {{&get -n} &st &dch &nf} $round $round $round $round $round \
                 {&put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}}]
set abc_script +[string map {" " ,} [join $abc_steps ";"]]
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints
setundef -zero
splitnets
opt_clean -purge
setattr -mod -unset keep_hierarchy {*}$own_maps
flatten
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

array set count {total 0 L 0 SL 0 flops 0 gates 0 macros 0}
set channel [open $build_dir/synth.v.tmp]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\S+\s*\($} $line -> master]} {
    continue
  }
  if {$master in $macro_masters} {
    incr count(macros)
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} {
    continue
  }
  incr count(total)
  incr count($flavour)
  if {[regexp {^(DFF|SDF)} $master]} {
    incr count(flops)
  }
  if {[string match ICG* $master]} {
    incr count(gates)
  }
}
close $channel

set slvt_share [expr {double($count(SL)) / $count(total)}]
set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-20s %8d" "cells"        $count(total)]
puts $channel [format "%-20s %8d" "LVT cells"    $count(L)]
puts $channel [format "%-20s %8d  %.1f%%" "SLVT cells" $count(SL) [expr {100.0 * $slvt_share}]]
puts $channel [format "%-20s %8d" "flops"        $count(flops)]
puts $channel [format "%-20s %8d" "clock gates"  $count(gates)]
puts $channel [format "%-20s %8d" "macros"       $count(macros)]
close $channel
puts [exec cat $report_dir/synth_cells.txt]

if {$slvt_share > $slvt_limit} {
  error "SLVT share [format %.1f [expr {100.0 * $slvt_share}]]% is over [expr {100 * $slvt_limit}]%"
}
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
