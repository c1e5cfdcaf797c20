# sign-off names the corner; a flow that names none is timed at the slow corner
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) in {TT FF}} {
  set corner_role [dict get {TT typical FF fast} $::env(SIGNOFF_CORNER)]
}

# on-chip variation
set derate_early 0.95
set derate_late 1.05

# aging: late paths slow down for setup at SS, early paths speed up for hold at FF
if {$corner_role eq "slow"} {
  set derate_late 1.10
}
if {$corner_role eq "fast"} {
  set derate_early 0.90
}

set_timing_derate -early -cell_delay $derate_early
set_timing_derate -early -net_delay $derate_early
set_timing_derate -late -cell_delay $derate_late
set_timing_derate -late -net_delay $derate_late
