# CLOCKS
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_hst -period 1000 [get_ports clk_hst]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_hst}]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_hst clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_hst clk_fab}]
}

# TEST PORTS
# Functional operation holds scan_mode at 0, which selects the functional
# clock in every clock mux and lets the reset synchronizers act.
set_case_analysis 0 [get_ports scan_mode]

# scan_en at 0 selects D on every scan flop and leaves clock gating to the
# functional enables.
set_case_analysis 0 [get_ports scan_en]

# The scan clock is stopped in functional operation.
set_case_analysis 0 [get_ports clk_scan]

# The chain inputs reach only SI pins, which scan_en = 0 leaves unselected,
# and the parent ties them low outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# clk_core, transaction layer (west)
set core [at_mean_arrival clk_core]
set west_inputs [get_ports {txh_valid txh_data[*] txh_stream[*] rxh_ready}]
set west_outputs [get_ports {txh_ready rxh_valid rxh_data[*] rxh_stream[*]}]
set_input_delay {*}$core -max 380 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 380 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# clk_core, link layer (east)
set east_inputs [get_ports {txf_credit txf_resync rxf_valid rxf_data[*] rxf_verdict_valid rxf_verdict_ok}]
set east_outputs [get_ports {txf_valid txf_data[*] rxf_credit}]
set_input_delay {*}$core -max 425 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 425 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# clk_hst, DMA pass-through (north to south)
set hst [at_mean_arrival clk_hst]
set_input_delay {*}$hst -max 470 [get_ports {dma_in[*]}]
set_input_delay {*}$hst -min 0 [get_ports {dma_in[*]}]
set_output_delay {*}$hst -max 470 [get_ports {dma_out[*]}]
set_output_delay {*}$hst -min 0 [get_ports {dma_out[*]}]

# clk_fab, AHB-Lite (north)
set fab [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max 1000 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 1000 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# RESETS
# Each raw reset may fall at any time and is sampled by a flop of its
# domain's hce_reset_sync. Its rise also ends the clear of every register in
# the domain directly, so that inputs count from the first edge after it,
# and the NIC releases it from a register on the same clock. Each is given
# its domain's clock at the port, not at the registers' mean arrival, since
# its bound below ignores clock latency. Each is bounded to half its
# domain's period, so that every register sees a rise within one cycle.
# Their removal has no hold check: a rise that reaches a register before
# that register's last edge in reset only lets it take that edge's inputs,
# which the partner, itself still in reset, leaves idle. The first clearing
# edge comes from the synchronizer's flops alone.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_hst 0 [get_ports rst_hst_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency 470 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_hst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_hst_n rst_fab_n}]

# CROSSINGS BETWEEN clk_fab AND clk_core
# Each crossing is bounded to one clk_core period, the shorter of the two,
# unless stated below. None has a hold check, because the receiving side
# samples it only after a two-flop synchronizer has passed a level that
# stays stable until it is answered.

# Bridge request level into its synchronizer.
set_max_delay -ignore_clock_latency 941 -from [get_cells {csr.request$*}] \
    -to [get_cells {csr.request_sync.first_stage$*}]
set_false_path -hold -from [get_cells {csr.request$*}] \
    -to [get_cells {csr.request_sync.first_stage$*}]

# Request address, write flag and data. They are loaded with or before the
# request and held until its acknowledge has fallen. The core side samples
# them two clk_core edges after the synchronizer's first stage takes the
# request at the earliest, so they are bounded to two periods.
set request_contents [get_cells {csr.request_address[*]$* csr.request_write$* csr.request_data[*]$*}]
set_max_delay -ignore_clock_latency 1882 -from $request_contents -to [get_clocks clk_core]
set_false_path -hold -from $request_contents -to [get_clocks clk_core]

# Acknowledge level into its synchronizer.
set_max_delay -ignore_clock_latency 941 -from [get_cells {csr.acknowledge$*}] \
    -to [get_cells {csr.acknowledge_sync.first_stage$*}]
set_false_path -hold -from [get_cells {csr.acknowledge$*}] \
    -to [get_cells {csr.acknowledge_sync.first_stage$*}]

# Read data under the acknowledge. It is loaded with the acknowledge and held
# until the request falls, and the fab side takes it only after the
# synchronized acknowledge.
set_max_delay -ignore_clock_latency 941 -from [get_cells {csr.acknowledge_data[*]$*}] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells {csr.acknowledge_data[*]$*}] -to [get_clocks clk_fab]

# Core active flag into its synchronizer. It is a slow level read only as
# a status bit and as a gate on new requests.
set_max_delay -ignore_clock_latency 941 -from [get_cells {core_active$*}] \
    -to [get_cells {csr.core_active_sync.first_stage$*}]
set_false_path -hold -from [get_cells {core_active$*}] \
    -to [get_cells {csr.core_active_sync.first_stage$*}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The context macro has only a typical view, so it carries twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
