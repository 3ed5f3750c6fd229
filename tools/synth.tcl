lassign $argv top out_dir threads file_list sdc_file
set_thread_count $threads

# LIBRARIES
# The first file sets the units. Every cell view is in ps and fF, and the order of the three flavours does not
# change the netlist. The macro views are in ns and pF, so they come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeram7_64x28 fakeram7_256x32 fakeram7_2048x39 fakeregfile_32x46}
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# CELL CHOICE
# The layout swaps every flop for its SDFH or SDFL twin, so DFFHQx4 and DFFLQx4, which have none, are barred.
# DFFASRHQNx1 stays for the reset synchronizers, the only flops outside the chains. The small xp cells are
# barred as in the platform's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}


# DESIGN
set sources {}
set list_file [open $file_list]
foreach word [split [read $list_file] \n] {
    set word [string trim $word]
    if {$word eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
        read_rtl -include $folder
    } elseif {[regexp {^\+define\+(.+)$} $word -> macro_value]} {
        read_rtl -define $macro_value
    } else {
        lappend sources $word
    }
}
close $list_file
read_rtl -top $top {*}$sources

set_reset_inputs {rst_core_n rst_fabric_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
# The respin changes the tie rule inside the running-minimum compare, so its module and ports must stay.
set_keep_hierarchy -in_place min_select

read_sdc -read_dir /opt/signoff $sdc_file
# A clock gate whose enable is constant would otherwise be removed. Every gate is the u_icg cell of a clock_gate.
set_dont_touch [get_cells -hierarchical *.u_icg]
# The reset bypass is an AND-OR mux of kit cells. Left free, synthesis rebuilds it with a consensus term.
set_dont_touch [get_cells -hierarchical {*.u_select *.u_gate *.u_mux}]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt

set library_file [open $out_dir/libraries.txt w]
puts $library_file [join $libraries \n]
close $library_file

# CELL COUNTS
set total 0
set flops 0
set unscanned 0
set gate_count 0
set macro_count 0
set cell_area 0.0
array set by_flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macro_count
        continue
    }
    incr total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[string match DFFASRHQN* $master]} { incr unscanned }
    if {[string match ICGx* $master]} { incr gate_count }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { incr by_flavour($flavour) }
}
set slvt_share [expr {100.0 * $by_flavour(SL) / $total}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "standard cells     %d" $total]
puts $summary [format "flops              %d" $flops]
puts $summary [format "flops without scan %d" $unscanned]
puts $summary [format "clock gates        %d" $gate_count]
puts $summary [format "RVT / LVT / SLVT   %d / %d / %d" $by_flavour(R) $by_flavour(L) $by_flavour(SL)]
puts $summary [format "SLVT share         %.1f %%" $slvt_share]
puts $summary [format "macros             %d" $macro_count]
puts $summary [format "cell area          %.1f um2" $cell_area]
puts $summary [format "worst slack        %.1f ps (ideal clocks, wires by fan-out)" [worst_slack -max]]
close $summary

if {$slvt_share > 28.0} {
    puts stderr [format "ERROR: SLVT is %.1f%% of the cells, over the limit of 28%%" $slvt_share]
    exit 1
}
