# Worst setup slack by path class

set stage_input $::env(CLASS_STAGE)
source flow/setup.tcl
source flow/corners.tcl
read_constraints_with_tree
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# Classes of long path, by endpoint name, first match wins
# The endpoint names are the RTL's register names, as the sign-off reports give them.
set classes {
  tracker_check {^u_(ingress|tracker)\.|^u_pipe\.(operation2|held2|valid2)}
  clock_gate_enables {/ENA$}
  macro_read_capture {u_way\.raw_(word|syndrome)}
  decode_compare {u_way\.entry_}
  write_back_decision {^u_pipe\.[a-z_]+6(\[|\$|/)}
  cluster_port_inputs {^g_port}
  cluster_port_outputs {^cl[0-3]_}
  link {^u_link\.|^fl_}
  other {.}
}

# Take the worst endpoint of each class at the slow corner
set worst {}
set endpoints [concat [all_registers -data_pins] [get_pins -hierarchical */D] [get_pins -hierarchical */ENA] [all_outputs]]
set seen {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach {class pattern} $classes {
    if {[regexp $pattern $name]} break
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $name]
  }
}

# Print one line a class
puts [format "class %-22s %9s  %s" class "slack ps" endpoint]
foreach {class pattern} $classes {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack name
    puts [format "class %-22s %9.1f  %s" $class $slack $name]
  } else {
    puts [format "class %-22s %9s" $class none]
  }
}
