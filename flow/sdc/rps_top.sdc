if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rps_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  set pkt_period 1111
  set fab_period 2000
} else {
  set pkt_period 10000
  set fab_period 10000
}
create_clock -name pkt_clk -period $pkt_period [get_ports pkt_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks pkt_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {pkt_clk fab_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take 10% each way. Which of
# them are loaded depends on how the slices are read, and an empty list would
# derate the whole design.
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# The slice's timing view carries one delay per arc, its late arrival, so the
# early derate above left a slice's get register reaching the top 15 ps later
# than flat timing reads it at FF (r09: 219.2 ps in the view against 204.8 ps
# flat, from u_slice3/get_data[72]). Read as a view, the slice takes the
# early derate that covers that ratio. Flat timing reads the slice's own cells
# and takes none of this.
set slice_view_cells [get_lib_cells -quiet */rps_slice]
if {[llength $slice_view_cells]} {
  set_timing_derate -early -cell_delay 0.92 $slice_view_cells
}

# scan shift holds the clock gates open and the macros idle
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # test_mode is tied low in operation; its reset bypass and gate enables are timed in shift
  set_case_analysis 0 [get_ports test_mode]

  # scan_en is low in operation, and its paths are timed in shift. The flow
  # reads this file without a mode and leaves scan_en free, so that its repair
  # also fixes hold on the shift paths.
  if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set pkt [at_mean_arrival pkt_clk]
set fab [at_mean_arrival fab_clk]

proc budget {clock delay inputs outputs} {
  set inputs [get_ports -quiet -filter "direction == input" $inputs]
  set outputs [get_ports -quiet -filter "direction == output" $outputs]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $delay $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# The scan stage gives the last of the top's chains, 19, to the fabric
# domain's flops, so its ports count from fab_clk.
set pkt_scan_in {}
set pkt_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend pkt_scan_in [format {scan_in[%d]} $chain]
  lappend pkt_scan_out [format {scan_out[%d]} $chain]
}
set fab_scan_in {scan_in[19]}
set fab_scan_out {scan_out[19]}

if {$mode eq "func"} {
  # descriptor and completion ports, west edge
  budget $pkt 500 desc_* desc_*
  budget $pkt 440 cpl_* cpl_*

  # get port, east edge
  budget $pkt 550 get_* get_*

  # AHB-Lite, south edge. fab_rst_n is released on a fab_clk edge, as AMBA
  # AHB-Lite requires of HRESETn, and the slave's hold flop samples it like
  # the bus's other inputs.
  budget $fab 1000 [concat h* fab_rst_n] h*

  # test controls and scan ports, at the descriptor budget so that the
  # slices' 711 ps port budget still holds behind the top's buffers
  budget $pkt 500 [concat test_mode scan_en $pkt_scan_in] $pkt_scan_out
  budget $fab 500 $fab_scan_in $fab_scan_out
} else {
  budget $pkt 2000 [concat desc_* cpl_* get_* test_mode scan_en $pkt_scan_in] [concat desc_* cpl_* get_* $pkt_scan_out]
  budget $fab 2000 [concat h* fab_rst_n $fab_scan_in] [concat h* $fab_scan_out]
}

# resets
# pkt_rst_n is asserted asynchronously and released through a synchronizer
set_max_delay -ignore_clock_latency -from [get_ports pkt_rst_n] $pkt_period
# the synchronizer, not the hold check, orders pkt_rst_n's release
set_false_path -hold -from [get_ports pkt_rst_n]
# fab_rst_n is asserted asynchronously into the synchronizer's reset pins, so one
# period bounds those paths and they take no hold check. Its path into the slave
# is timed by the AHB-Lite budget above.
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] -to [all_registers -async_pins] $fab_period
set_false_path -hold -from [get_ports fab_rst_n] -to [all_registers -async_pins]
# The hreadyout force is asynchronous too. After the release no slave owns the
# data phase at the first edge, so hreadyout is next sampled at the second, and
# the path keeps the 1.0 ns inside the block that it had before the pin's own
# input budget counted in it.
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports hreadyout] [expr {$fab_period + 1000}]
set_false_path -hold -from [get_ports fab_rst_n] -to [get_ports hreadyout]

# crossings between pkt_clk and fab_clk
# the handshake synchronizes each crossing, so one period of the receiving clock bounds it
set_max_delay -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks fab_clk] $fab_period
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks fab_clk]
# the handshake synchronizes each crossing, so one period of the receiving clock bounds it
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pkt_clk] $pkt_period
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pkt_clk]
