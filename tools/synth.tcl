# sf_slice synthesis

# Read settings from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP sf_slice]
set out [setting SYNTH_OUT]
set sdc [setting SYNTH_SDC]
set threads [setting SYNTH_THREADS 1]
set effort [setting SYNTH_EFFORT medium]
file mkdir $out
puts "synth: $top into $out, effort $effort, $threads threads"

set_thread_count $threads

# Read the slow corner
foreach library [setting SYNTH_LIBERTY] {
    read_liberty $library
}

# Read layers and cell outlines for the wire estimate
foreach lef [setting SYNTH_LEF] {
    if {[string match *tech* [file tail $lef]]} {
        read_lef -tech $lef
    } else {
        read_lef $lef
    }
}

# Bar cells
# The xp and x1p cells are those the platform bars for pin access, and they
# include every xp33 cell that the kit update bans. DFFHQx4 has no scan twin,
# scan flops are swapped in after the floorplan, and the RTL instantiates its
# own clock gates. DFFASRHQNx1 has no scan twin either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG*}

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the sources
set parameters {}
foreach word [setting SYNTH_PARAMS none] {
    if {$word ne "none"} {
        lappend parameters -parameter $word
    }
}
set includes {}
foreach folder [setting SYNTH_INCLUDES none] {
    if {$folder ne "none"} {
        lappend includes -include $folder
    }
}
read_rtl -top $top {*}$parameters {*}$includes [setting SYNTH_FILES]
link_design $top

# Keep the clock gates that the RTL places
# An always-enabled gate would otherwise be removed.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -effort $effort -stages $out/stages

# Write the netlist
write_netlist -flat $out/$top.v

# Write the reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 8 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv

# Report the worst endpoint of each pipeline stage
# Endpoints are sorted by the register names of the RTL. Slack here is before
# any buffering, so it reads lower than the layout estimate.
set stages {
    P1_tracker_compare {^u_(ingress|tracker)\.|^u_pipe\.(operation2|held2|valid2)}
    P3_read_capture {u_way\.raw_word}
    P4_decode_compare {u_way\.entry_}
    P5_decision {^u_pipe\.[a-z_]+6(\[|\$)}
    cluster_ports {^g_port}
    other {.}
}
set worst {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    foreach {stage pattern} $stages {
        if {[regexp $pattern $name]} {
            break
        }
    }
    set slack [get_property $pin slack_max]
    if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
        dict set worst $stage [list $slack $name]
    }
}
set report [open $out/stages.txt w]
foreach {stage pattern} $stages {
    if {[dict exists $worst $stage]} {
        lassign [dict get $worst $stage] slack name
        puts $report [format "%-20s %9.1f  %s" $stage $slack $name]
    } else {
        puts $report [format "%-20s %9s" $stage none]
    }
}
close $report

# Count cells and area
# Buffers are counted apart because placement and repair rebuild them.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set count [dict create instances 0 macros 0 cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 slvt 0 slvt_sequential 0]
set area [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set size [get_property $cell area]
    dict incr count instances
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
        dict set area buffers [expr {[dict get $area buffers] + $size}]
    } elseif {[get_property $cell is_inverter]} {
        dict incr count inverters
    }
    set sequential [dict exists $registers [get_full_name $cell]]
    if {$sequential} {
        dict incr count registers
    }
    if {[string match ICG* $master]} {
        dict incr count clock_gates
        set sequential 1
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr count slvt
        if {$sequential} {
            dict incr count slvt_sequential
        }
    }
}

# Write the counts
set summary [open $out/counts.txt w]
dict for {name value} $count {
    puts $summary [format "%-28s %d" $name $value]
}
puts $summary [format "%-28s %d" cells_without_buffers [expr {[dict get $count cells] - [dict get $count buffers]}]]
puts $summary [format "%-28s %.1f" area_cells_um2 [dict get $area cells]]
puts $summary [format "%-28s %.1f" area_cells_without_buffers_um2 [expr {[dict get $area cells] - [dict get $area buffers]}]]
puts $summary [format "%-28s %.1f" area_macros_um2 [dict get $area macros]]
puts $summary [format "%-28s %.1f" slvt_percent [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count cells])}]]
puts $summary [format "%-28s %.1f" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-28s %.1f" total_negative_slack_ps [total_negative_slack -max]]
close $summary
puts "synth: counts in $out/counts.txt"
