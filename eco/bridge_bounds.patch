--- a/constraints/hce_func.sdc
+++ b/constraints/hce_func.sdc
@@ -91,29 +91,37 @@
 # samples it only after a two-flop synchronizer has passed a level that
 # stays stable until it is answered.
 
-# Bridge request level into its synchronizer.
-set_max_delay -ignore_clock_latency 941 -from [get_cells {csr.request$*}] \
+# Bridge request and acknowledge levels into their synchronizers. A fab
+# reset can withdraw a request that the core side has not yet answered, and
+# the fab side takes the acknowledge of its first request after the reset
+# from the sample at R+2. The withdrawn request's acknowledge must have
+# fallen at the first stage by then, which takes up to three clk_core
+# periods plus both crossings after the clear. The two bounds together are
+# therefore held under 2 x 2000 - 3 x 941 = 1177 ps, and 400 ps each leaves
+# 377 ps for the skew of both trees and the first stage's setup window.
+set_max_delay -ignore_clock_latency 400 -from [get_cells {csr.request$*}] \
     -to [get_cells {csr.request_sync.first_stage$*}]
 set_false_path -hold -from [get_cells {csr.request$*}] \
     -to [get_cells {csr.request_sync.first_stage$*}]
+set_max_delay -ignore_clock_latency 400 -from [get_cells {csr.acknowledge$*}] \
+    -to [get_cells {csr.acknowledge_sync.first_stage$*}]
+set_false_path -hold -from [get_cells {csr.acknowledge$*}] \
+    -to [get_cells {csr.acknowledge_sync.first_stage$*}]
 
 # Request address, write flag and data. They are loaded with or before the
-# request and held until its acknowledge has fallen. The core side samples
-# them two clk_core edges after the synchronizer's first stage takes the
-# request at the earliest, so they are bounded to two periods.
+# request, and the core side takes them at one edge, two clk_core edges
+# after the synchronizer's first stage has taken the request, so they are
+# bounded to two periods. They are held until the acknowledge has fallen.
+# After a fab reset they are loaded again at R+1, which the request's bound
+# keeps about 700 ps after the core side's last sample of a withdrawn
+# request.
 set request_contents [get_cells {csr.request_address[*]$* csr.request_write$* csr.request_data[*]$*}]
 set_max_delay -ignore_clock_latency 1882 -from $request_contents -to [get_clocks clk_core]
 set_false_path -hold -from $request_contents -to [get_clocks clk_core]
 
-# Acknowledge level into its synchronizer.
-set_max_delay -ignore_clock_latency 941 -from [get_cells {csr.acknowledge$*}] \
-    -to [get_cells {csr.acknowledge_sync.first_stage$*}]
-set_false_path -hold -from [get_cells {csr.acknowledge$*}] \
-    -to [get_cells {csr.acknowledge_sync.first_stage$*}]
-
-# Read data under the acknowledge. It is loaded with the acknowledge and held
-# until the request falls, and the fab side takes it only after the
-# synchronized acknowledge.
+# Read data under the acknowledge. It is loaded one clk_core edge before the
+# acknowledge rises and held until the core side takes the next request,
+# and the fab side takes it only after the synchronized acknowledge.
 set_max_delay -ignore_clock_latency 941 -from [get_cells {csr.acknowledge_data[*]$*}] -to [get_clocks clk_fab]
 set_false_path -hold -from [get_cells {csr.acknowledge_data[*]$*}] -to [get_clocks clk_fab]
 
