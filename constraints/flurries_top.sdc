# Cluster top constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func capture shift}} {
    error "flurries_top.sdc: unknown mode $mode"
}

# Fabric and reference clocks
if {$mode eq "func"} {
    create_clock -name clk_fabric -period 1000 [get_ports clk_fabric]
} else {
    create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
}
create_clock -name clk_ref -period 10000 [get_ports clk_ref]

# Core clock
#
# The PLL's Liberty has no arc from ref_clk to clk_out, and its frequency is
# set by the divider register, so the core clock is a primary clock on the
# PLL output pin rather than a generated clock. In the test modes the mux
# passes clk_ref to the core tree instead, and the PLL output is not timed.
if {$mode eq "func"} {
    create_clock -name clk_core -period 937.5 [get_pins u_pll/clk_out]
    set core_clock clk_core
} else {
    set core_clock clk_ref
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The crossing SRAMs and the PLL are derated as typical-only views.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */cluster_pll}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */cluster_pll}]

# Test controls
set test_mode_value [expr {$mode eq "func" ? 0 : 1}]
set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]

# test_mode is static in every mode. It selects clk_ref for the core tree,
# bypasses the PLL and holds the start gate open in capture and shift.
set_case_analysis $test_mode_value [get_ports test_mode]

# scan_en is static within a mode, low except in shift.
set_case_analysis $scan_en_value [get_ports scan_en]

# In func the test input of the clock mux carries clk_ref, which the case
# analysis on test_mode already blocks. check_setup still counts it as a
# second clock on every core register, so the arc is disabled outright.
if {$mode eq "func"} {
    set_disable_timing -from B1 -to Y [get_cells u_clocking.u_clock_mux.u_mux]
}

# Port groups
set north_inputs {}
set north_outputs {}
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(s_axis|m_axis|m_axi)_} $name]} {
        lappend north_inputs $port
    } elseif {[regexp {^scan_in\[(\d+)\]$} $name -> bit] && $bit < 11} {
        lappend core_scan_inputs $port
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[regexp {^(s_axis|m_axis|m_axi)_} $name]} {
        lappend north_outputs $port
    } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit] && $bit < 11} {
        lappend core_scan_outputs $port
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fabric_rst_n core_rst_n scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fabric clk_ref}]
set_load 4.0 [all_outputs]

# North-edge interfaces
#
# The router abuts the north edge and takes 400 ps of each fabric cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fabric]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Scan ports
#
# Bits 10 to 0 serve the core-domain chains and bit 11 the fabric-domain
# chain. The same 400 ps is far inside the 10 ns shift period.
set core_outside [at_mean_arrival $core_clock]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$outside -max 400 [get_ports {scan_in[11]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11]}]

# Crossing endpoints
#
# Synchronizer first stages and crossing storage are split by the clock that
# captures or writes them, so that their own single-clock paths (a reset into
# a first stage, the hold loop of a storage flop) keep their normal checks.
proc crossing_registers {clock pattern} {
    set found {}
    foreach register [all_registers -cells -clock $clock] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend found $register
        }
    }
    return $found
}
set core_first_stages [crossing_registers $core_clock *first_stage*]
set fabric_first_stages [crossing_registers clk_fabric *first_stage*]
set core_storage [concat [crossing_registers $core_clock u_cross_*.slots*] [crossing_registers $core_clock u_cross_*.flags*]]
set fabric_storage [concat [crossing_registers clk_fabric u_cross_*.slots*] [crossing_registers clk_fabric u_cross_*.flags*]]
set asynchronous_pins [get_pins {*/RESETN */SETN}]
set crossing_bound 937.5

# Gray pointers and status bits from the fabric reach the core only through
# the first stage of a synchronizer, so one core period bounds their skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_first_stages

# A first stage samples asynchronously, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fabric] -to $core_first_stages

# Gray pointers and status bits from the core into fabric synchronizers,
# bounded by the faster core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_clock] -to $fabric_first_stages

# No hold check into the fabric synchronizers either.
set_false_path -hold -from [get_clocks $core_clock] -to $fabric_first_stages

# The read side of every crossing (register-FIFO slots and the flag columns
# beside the crossing SRAMs) samples storage written on the other clock. A
# word is read only after its write pointer has passed two synchronizer
# stages, so one period of the faster clock bounds the path.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_storage -to [get_clocks clk_fabric]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_storage -to [get_clocks $core_clock]

# The storage holds still while it is read, so the read side needs no hold check.
set_false_path -hold -from $core_storage -to [get_clocks clk_fabric]

# The same holds for storage written on the fabric side.
set_false_path -hold -from $fabric_storage -to [get_clocks $core_clock]

# Asynchronous set and clear pins of the reset and gate synchronizers are
# driven from fabric registers as well as from the reset ports and the PLL
# lock. Release is retimed by the synchronizer, so only a bound on the delay
# matters. Core-clocked drivers of these pins keep their normal checks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to $asynchronous_pins

# Assertion from the fabric side is asynchronous, so it has no removal check.
set_false_path -hold -from [get_clocks clk_fabric] -to $asynchronous_pins

# The reset ports are asserted asynchronously and released through their
# reset synchronizers, which core_rst_n also clears on clk_fabric ahead of a
# two-flop synchronizer, so they are bounded but carry no input delay.
set_max_delay $crossing_bound -from [get_ports {fabric_rst_n core_rst_n}]

# Reset release is retimed by the synchronizers, so the ports need no hold check.
set_false_path -hold -from [get_ports {fabric_rst_n core_rst_n}]

# PLL lock is asynchronous and reaches only synchronizers and the gate clear.
set_max_delay $crossing_bound -from [get_pins u_pll/lock]

# Lock is retimed by the synchronizers, so it needs no hold check.
set_false_path -hold -from [get_pins u_pll/lock]

# Scan data in function mode
#
# With scan_en held at 0 a scan flop's SI input selects nothing, and the
# partitions' scan_in pins reach only their chains' SI inputs. Sign-off's
# equivalence check proves it for the layout: with scan_en = 0 the next state
# of every register equals that of the synthesized netlist, which has no
# scan connection. The chain links are therefore not setup paths in func.
# They keep their setup check in shift and capture and their hold check in
# every mode. The synthesized netlist has neither scan flops nor partition
# models, so there the list is empty and no exception is set.
if {$mode eq "func"} {
    set scan_data_pins {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match */SI $name] || [string match {*/scan_in\[*\]} $name]} {
            lappend scan_data_pins $pin
        }
    }
    if {[llength $scan_data_pins] > 0} {
        set_false_path -setup -to $scan_data_pins
    }
}
