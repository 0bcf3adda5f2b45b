# sf_slice constraints, 1.2 GHz grade
#
# The grade's own copy of the release's constraints. It differs in the clk
# period (833 ps), the cluster port budgets (375 ps, 45% of the period as
# 425 ps is at 943 ps) and the clock-crossing bound, which follows the clk
# period (specification, 1.2 GHz grade). fclk, the link budgets, uncertainties,
# derates and modes are those of the release.

# Pick the mode
# The grade's sf_slice_func.sdc and sf_slice_shift.sdc set sdc_mode before they source this
# file. Read alone, it is the layout's SDC, with the functional clocks and with
# scan_en and test_mode left free, so that shift paths are timed at the
# functional period and get hold repair.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
# The grade's functional clk period, in ps, from which the other clk figures follow
set functional_clk_period 833
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set fclk_period 10000
} else {
    set clk_period $functional_clk_period
    set fclk_period 1250
}

# Create clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros
# The kit has only a typical view of fakeram7_2048x39, so its delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Hold test pins by mode
if {$sdc_mode eq "func"} {
    # Close the scan muxes and the clock gates' test enables in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Take both resets through their synchronizers in functional mode
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift every scan flop and hold every clock gate open in shift mode
    set_case_analysis 1 [get_ports scan_en]
    # Pass the raw reset pins to the registers in shift mode
    set_case_analysis 1 [get_ports test_mode]
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Find port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set fclk_outside [at_mean_arrival fclk]

# Cluster ports
# 45% of the functional clk period at each end, rounded up to the whole ps of
# the specification's limit: 375 ps
set cluster_inputs [get_ports -filter "direction == input" {cl0_* cl1_* cl2_* cl3_*}]
set cluster_outputs [get_ports -filter "direction == output" {cl0_* cl1_* cl2_* cl3_*}]
set_input_delay {*}$clk_outside -max [expr {ceil(0.45 * $functional_clk_period)}] $cluster_inputs
set_input_delay {*}$clk_outside -min 0 $cluster_inputs
set_output_delay {*}$clk_outside -max [expr {ceil(0.45 * $functional_clk_period)}] $cluster_outputs
set_output_delay {*}$clk_outside -min 0 $cluster_outputs

# Flit link
set link_inputs [get_ports -filter "direction == input" fl_*]
set link_outputs [get_ports -filter "direction == output" fl_*]
set_input_delay {*}$fclk_outside -max 500 $link_inputs
set_input_delay {*}$fclk_outside -min 0 $link_inputs
set_output_delay {*}$fclk_outside -max 560 $link_outputs
set_output_delay {*}$fclk_outside -min 0 $link_outputs

# Scan ports
# A chain never mixes the two domains, so each scan port is timed against the
# clock of the registers that its chain reaches. Unstitched ports count as clk.
# The tester gets 30% of the period at each end of a chain.
proc scan_port_clock {port} {
    if {[get_property $port direction] eq "input"} {
        if {[llength [info commands get_fanout]]} {
            set pins [get_fanout -from $port -endpoints_only]
        } else {
            set pins [all_fanout -from $port -endpoints_only -flat]
        }
    } else {
        if {[llength [info commands get_fanin]]} {
            set pins [get_fanin -to $port -startpoints_only]
        } else {
            set pins [all_fanin -to $port -startpoints_only -flat]
        }
    }
    set cells {}
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            lappend cells [get_full_name [$pin instance]]
        }
    }
    foreach cell [all_registers -clock fclk -cells] {
        if {[get_full_name $cell] in $cells} {
            return fclk
        }
    }
    return clk
}
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [scan_port_clock $port]
    set budget [expr {0.3 * [set ${clock}_period]}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}[set ${clock}_outside] -max $budget $port
        set_input_delay {*}[set ${clock}_outside] -min 0 $port
    } else {
        set_output_delay {*}[set ${clock}_outside] -max $budget $port
        set_output_delay {*}[set ${clock}_outside] -min 0 $port
    }
}

# Reset pins
# rst_n and frst_n are asynchronous and pass two-stage synchronizers, so only a
# bound of one period of their own clock is kept, and no hold check. The input
# delay of 0 only gives the timer a start for the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fclk [get_ports frst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fclk_period -ignore_clock_latency -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]

# Static test pins in the layout
# scan_en and test_mode are held by the tester and never change in functional
# operation. They get a bound of one clk period, which keeps their buffer trees
# short, and no hold check.
if {$sdc_mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Clock domain crossings
# Only the Gray pointers and storage of the two link FIFOs and the reset and
# status synchronizers cross between clk and fclk. In every mode their delay is
# held to the functional clk period, 833 ps in the grade, so that the bits of a
# pointer land within one cycle of each other, and they have no hold check.
set crossing_bound $functional_clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

unset sdc_mode functional_clk_period crossing_bound
