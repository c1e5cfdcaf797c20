source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_spares.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}
eco_start
set block [ord::get_db_block]

# reach table of the base
# a copied base carries the table beside its database, a release tree
# keeps it under reports/, and the flow's own base in its base reports
if {[info exists ::env(ECO_BASE)]} {
  set tables [list $::env(ECO_BASE)/6_final_spare_reach.tsv \
    [string map {/results/ /reports/} $::env(ECO_BASE)]/6_final_spare_reach.tsv]
} else {
  set tables [list [file dirname $::env(REPORTS_DIR)]/base/6_final_spare_reach.tsv]
}
set table ""
foreach candidate $tables {
  if {[file exists $candidate]} {
    set table $candidate
    break
  }
}
if {$table eq ""} {
  utl::error FLW 866 "no spare reach table of the base, looked for [join $tables {, }]"
}
set stream [open $table]
set header [split [gets $stream] \t]
foreach column {register group distance_um slew_ps model_slew_ps} {
  if {[lsearch -exact $header $column] < 0} {
    utl::error FLW 866 "$table has no column $column"
  }
}
set rows {}
while {[gets $stream line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set row [dict create]
  foreach column $header value [split $line \t] {
    dict set row $column $value
  }
  lappend rows $row
}
close $stream

# worst-reach register and its group
set worst ""
foreach row $rows {
  if {$worst eq "" || [dict get $row model_slew_ps] > [dict get $worst model_slew_ps]} {
    set worst $row
  }
}
set register [$block findInst [dict get $worst register]]
if {$register eq "NULL"} {
  utl::error FLW 867 "register [dict get $worst register] of $table is not in the base"
}
set group [dict get $worst group]
set members {}
foreach inst [$block getInsts] {
  if {[regexp "^spare_${group}_\[0-9\]+\$" [$inst getName]]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  utl::error FLW 867 "no spare group $group in the base"
}
set centre [eco_centre $members]
set register_out [$register getFirstOutput]

# a table of another layout would name the register with another slew
set slew [get_property [sta::db_to_sta_pin $register_out] slew_max]
if {abs($slew - [dict get $worst slew_ps]) > 0.5} {
  utl::error FLW 867 [format "%s has %.1f ps in the base and %s ps in %s" \
    [eco_plain [$register getName]] $slew [dict get $worst slew_ps] $table]
}
puts [format "trial: worst reach %s, %.1f ps by the model at %s um from group %s" \
  [eco_plain [$register getName]] [dict get $worst model_slew_ps] [dict get $worst distance_um] $group]

# three neighbours on the same clock
# the registers of the group whose outputs take three more pins with the
# least stretch, because the slew model reads low on several new pins
proc trial_clocks {inst} {
  return [lsort [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_full_name $clock}]]
}
set clocks [trial_clocks $register]
set candidates {}
foreach row $rows {
  set inst [$block findInst [dict get $row register]]
  if {[dict get $row group] ne $group || $inst eq $register || $inst eq "NULL"} {
    continue
  }
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] isDoNotTouch]} {
    continue
  }
  if {[trial_clocks $inst] ne $clocks} {
    continue
  }
  set stretch [eco_stretch $out $centre 3]
  if {$stretch <= 1} {
    lappend candidates [list [$out getNet] $stretch]
  }
}
set chosen [lrange [lsort -real -index 1 $candidates] 0 2]
if {[llength $chosen] < 3} {
  utl::error FLW 867 "fewer than three registers on $clocks beside group $group keep the slew limit"
}
foreach candidate $chosen {
  lassign $candidate net stretch
  puts [format "trial: neighbour %s, model slew %.1f ps with three pins" \
    [eco_plain [[[driver $net] getInst] getName]] [expr {$stretch * $::eco_slew_limit}]]
}
set neighbours [lmap candidate $chosen {lindex $candidate 0}]
lassign $neighbours b c d

# inverter on the worst-reach register
# its new wire is made to the spare as it stands, without the repeaters
# of eco_carry, so that the routed slew can be set against the model
set a [$register_out getNet]
set inverter [eco_take INV trial_inv $centre]
puts [format "trial: model slew at %s/A %.1f ps" [$inverter getName] \
  [expr {[eco_stretch $register_out [eco_centre [list $inverter]]] * $::eco_slew_limit}]]
eco_wire $inverter A $a
set n1 [eco_new_net trial_inv]
eco_wire $inverter Y $n1

# gates
# every gate input can be tested for both stuck-at faults at the OA21
# output, so each new wire carries a live signal
set n2 [eco_gate [dict create NAND2 [list $c $b]] trial_nand $centre]
set n3 [eco_gate [dict create NOR2 [list $d $c]] trial_nor $centre]
set n4 [eco_gate [dict create AOI21 [list $c $n2 $n3]] trial_aoi $centre]
set n5 [eco_gate [dict create OAI21 [list $n1 $b $n2]] trial_oai $centre]
set n6 [eco_gate [dict create AO21 [list $b $n1 $n5]] trial_ao $centre]
set f [eco_gate [dict create OA21 [list $n4 $n1 $n6]] trial_oa $centre]

# parity flip-flop
# its scan enable and scan input stay on the group's tie, so that it is
# a plain flip-flop outside the scan chains
set state [eco_new_net trial_state]
set sum [eco_gate [dict create XOR2 [list $f $state]] trial_xor $centre]
set next [eco_gate [dict create BUF [list $sum]] trial_next $centre]
set flop [eco_take SDFH trial_flop $centre]
eco_wire $flop CLK [[$register findITerm CLK] getNet]
eco_wire $flop D $next
eco_wire $flop QN $state

# legality
# every spare taken is of the register's group, every new net has one
# driver and a load, and the group's tie still holds some input
foreach used $::eco_used {
  if {![regexp "^spare_${group}_\[0-9\]+\$" [lindex $used 1]]} {
    utl::error FLW 868 "spare [lindex $used 1] taken for [lindex $used 0] is not of group $group"
  }
}
dict for {name net} $::eco_touched {
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$drivers != 1 || ($pins < 2 && ![eco_tie_net $net])} {
    utl::error FLW 868 "net [eco_plain $name] has $drivers drivers and [llength [$net getITerms]] cell pins"
  }
}
foreach used $::eco_used {
  foreach iterm [[$block findInst [lindex $used 1]] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 868 "[lindex $used 1]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
set tie [$block findNet spare_${group}_low]
if {$tie eq "NULL" || [llength [$tie getITerms]] < 2} {
  utl::error FLW 868 "the tie of group $group holds no spare input"
}
puts "trial: [expr {[llength [$tie getITerms]] - 1}] inputs left on [$tie getName]"

eco_reroute
eco_write_reports
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
