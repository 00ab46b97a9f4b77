--- a/constraints/hce_func.sdc
+++ b/constraints/hce_func.sdc
@@ -68,24 +68,22 @@
 set_output_delay {*}$fab -min 0 $ahb_outputs
 
 # RESETS
-# Each raw reset may fall at any time and is sampled by a flop of its
-# domain's hce_reset_sync. Its rise also ends the clear of every register in
-# the domain directly, so that inputs count from the first edge after it,
-# and the NIC releases it from a register on the same clock. Each is given
-# its domain's clock at the port, not at the registers' mean arrival, since
-# its bound below ignores clock latency. Each is bounded to half its
-# domain's period, so that every register sees a rise within one cycle.
-# Their removal has no hold check: a rise that reaches a register before
-# that register's last edge in reset only lets it take that edge's inputs,
-# which the partner, itself still in reset, leaves idle. The first clearing
-# edge comes from the synchronizer's flops alone.
-set_input_delay -clock clk_core 0 [get_ports rst_core_n]
-set_input_delay -clock clk_hst 0 [get_ports rst_hst_n]
-set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
-set_max_delay -ignore_clock_latency 470 -from [get_ports rst_core_n]
-set_max_delay -ignore_clock_latency 500 -from [get_ports rst_hst_n]
-set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_fab_n]
-set_false_path -hold -from [get_ports {rst_core_n rst_hst_n rst_fab_n}]
+# Each reset input may fall at any time. A flop of its domain's
+# hce_reset_sync samples the fall, and that flop and a second one behind it
+# hold the first clear whatever the input does then. The NIC releases each
+# input from a register on the domain's clock, and the rise ends the clear
+# of every register of the domain directly. The rise is therefore timed
+# like any other input of that clock, hold included, so that every
+# register leaves its clear at the first edge after the one that launched
+# the rise. Its fan-out to every register of the domain takes about 400 ps
+# at SS, so the NIC has 300 ps on clk_core, 400 ps on clk_hst and 1.0 ns on
+# clk_fab from the mean clock arrival.
+set_input_delay {*}$core -max 300 [get_ports rst_core_n]
+set_input_delay {*}$core -min 0 [get_ports rst_core_n]
+set_input_delay {*}$hst -max 400 [get_ports rst_hst_n]
+set_input_delay {*}$hst -min 0 [get_ports rst_hst_n]
+set_input_delay {*}$fab -max 1000 [get_ports rst_fab_n]
+set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]
 
 # CROSSINGS BETWEEN clk_fab AND clk_core
 # Each crossing is bounded to one clk_core period, the shorter of the two,
