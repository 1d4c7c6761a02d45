# Every setup endpoint of the functional mode under a slack bound at one corner, one line each,
# for the timing plan's list of paths by unit and cause. For each endpoint's worst path the line
# gives the slack, the startpoint, the number of cells, the delay in cells and in wires, the
# largest fan-out that the path passes through and the longest single wire delay. The port
# budgets take their reference registers on the parasitics given, as in sign-off. The launch
# column is the arrival at the path's first data pin: clock insertion and clock-to-output of the
# start register, or the input delay of a port; the cell and wire delays count from there.
#
#   ENDPOINTS_DB      database
#   ENDPOINTS_SPEF    extracted parasitics, or "none" for placement estimates
#   ENDPOINTS_SDC     functional constraints
#   ENDPOINTS_CORNER  slow or fast
#   ENDPOINTS_MAX_PS  slack bound, in ps
#   ENDPOINTS_OUT     output file
source [file dirname [info script]]/../flow/config.tcl
set corner $::env(ENDPOINTS_CORNER)

read_db $::env(ENDPOINTS_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs [dict get $corner_process $corner] $vt_flavors] $macro_libs] {
  read_liberty $lib
}
if {$::env(ENDPOINTS_SPEF) eq "none"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(ENDPOINTS_SPEF)
}
if {[llength [get_cells -hierarchical -filter "ref_name =~ *CKINV*"]] > 0 || [info exists ::env(ENDPOINTS_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENDPOINTS_SDC)

set bound $::env(ENDPOINTS_MAX_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
if {[llength $ends] == 0} {
  error "endpoints: no endpoint under $bound ps, which the list cannot tell from a broken session"
}

set out [open $::env(ENDPOINTS_OUT) w]
puts $out "# slack_ps endpoint startpoint launch_ps cells cell_ps wire_ps max_fanout longest_wire_ps"
foreach end $ends {
  set slack [get_property $end slack]
  set endpin [get_full_name [get_property $end endpoint]]
  set startpin [get_full_name [get_property $end startpoint]]
  set cells 0
  set cell_ps 0.0
  set wire_ps 0.0
  set longest 0.0
  set fanout 0
  set last_arrival ""
  set launch ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set dir [get_property $pin direction]
    if {$launch eq ""} {
      set launch $arrival
    }
    if {$last_arrival ne ""} {
      set step [expr {$arrival - $last_arrival}]
      if {$dir eq "output"} {
        incr cells
        set cell_ps [expr {$cell_ps + $step}]
      } else {
        set wire_ps [expr {$wire_ps + $step}]
        if {$step > $longest} {
          set longest $step
        }
      }
    }
    if {$dir eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} {
          set fanout $loads
        }
      }
    }
    set last_arrival $arrival
  }
  puts $out [format "%.1f %s %s %.1f %d %.1f %.1f %d %.1f" $slack $endpin $startpin $launch $cells $cell_ps $wire_ps \
    $fanout $longest]
}
close $out
puts "endpoints: [llength $ends] endpoints under $bound ps written to $::env(ENDPOINTS_OUT)"
