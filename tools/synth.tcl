# Synthesis of the accumulation buffer at the slow corner
# Words: output folder, lane count, thread count, then the RTL files. Run from the project's root.

lassign $argv out lanes threads
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

# slow corner, LVT first, then SLVT, the bank macro last
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set bank $env(BANK_MACRO)
read_liberty build/kit/$bank.lib

# wires of the process for the estimate
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank.lef

# The scan swap replaces DFFHQNx1 by SDFHx1, so every flop must map to DFFHQNx1 (LVT).
# Cells without that twin are barred: Q-output and falling-edge flops, other sizes, set/reset flops, latches.
set_dont_use {DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DFFASRHQNx1* DFFHQNx1_ASAP7_75t_SL SDF* DHL* DLL*}

# The weakest sizes are barred as in placement repair, which would only upsize them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top acb -parameter LANES=$lanes {*}$sources
# The functional constraints of the grade being built; the 1,500 MHz grade's by default.
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/acb_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# The kit's clock gate inside every acb_clock_gate stays, also one that turns out to be always on.
set clock_gates [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# Port budgets count from the registers' mean clock arrival, so the estimated clock tree gets no depth.
# With a depth, inputs would gain the whole tree and outputs lose it. Register paths get 5% more than
# the SDC's derate, as margin for what placement and the clock tree lose (0.3% of area).
set_layout_estimate -figures {latency 0 derate 0.05}

synthesize -effort high -stages $out/stages

write_netlist $out/acb.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# cell, flop and threshold counts
set total 0
set flops 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match *_SL $master]} { incr slvt }
    if {$master eq $bank} { incr macros }
}
set standard [expr {$total - $macros}]
set share [expr {double($slvt) / $standard}]
set summary [open $out/summary.txt w]
puts $summary "lanes $lanes"
puts $summary "cells $total"
puts $summary "standard_cells $standard"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.4f" $share]
close $summary
report_design_area >> $out/summary.txt

# The specification caps SLVT at a quarter of the cells, and repair after placement only adds to it.
if {$share > 0.25} {
    error [format "SLVT share %.1f%% is over the 25%% cap" [expr {100 * $share}]]
}
