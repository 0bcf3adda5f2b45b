# Layout session setup

source [file dirname [info script]]/settings.tcl

# Read a grade's own settings over the release's, in the order that FLOW_SETTINGS_EXTRA names them
if {[info exists ::env(FLOW_SETTINGS_EXTRA)]} {
  foreach extra $::env(FLOW_SETTINGS_EXTRA) {
    source $extra
  }
}

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc flow_report {name command} {
  global report_dir
  sta::redirect_file_begin $report_dir/$name
  uplevel 1 $command
  sta::redirect_file_end
  puts "wrote $report_dir/$name"
}

# Read the kit
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib

# Read the design, from the netlist or the previous stage
if {[info exists stage_input]} {
  read_db $flow_dir/$stage_input.odb
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design sf_slice
}

# Read the constraints and stop on any object that they name and the design lacks
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  flow_fail "the constraints name objects that the design does not have"
}

# Set wire values and cells to avoid
source $platform_dir/setRC.tcl
set barred_logic {}
foreach cell [get_lib_cells */$barred_flavour_cells] {
  if {![regexp $kept_flavour_cells [get_name $cell]]} {
    lappend barred_logic [get_name $cell]
  }
}
set_dont_use [concat $dont_use $barred_logic]
if {[info exists stage_input]} {
  set_routing_layers -signal [join $signal_layers -]
}

# Map each flip-flop master to its scan twin of the same flavour, or return nothing
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge negated drive flavour]} {
    return {}
  }
  return [list SDF${edge}x${drive}_$flavour [expr {$negated eq ""}]]
}

# Save a stage as a database and a DEF, and the netlist where asked
proc save_stage {name {netlist 0}} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  if {$netlist} {
    write_verilog -remove_cells {TAPCELL*} $flow_dir/$name.v
  }
  puts "saved stage $name"
}
