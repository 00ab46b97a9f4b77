# scripts/schedule_table.tcl, the build of final stage stamp 60a36771: build/hce/final.odb with build/signoff/hce/parasitics/SS.spef at SS, clk_core register mean 291.2 ps
group,pin,offset_ps,target_ps,routed_ps,difference_ps,launch,capture,capture_registers,slack_ps,slack_without_offset_ps,path
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/rclk,30,261.2,259.5,-1.7,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_full$_DFF_P_,20,28.3,-3.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/wclk,30,261.2,258.6,-2.6,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_full$_DFF_P_,20,28.3,-3.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/rclk,30,261.2,264.9,+3.7,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,20.6,-11.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/wclk,30,261.2,265.9,+4.7,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,20.6,-11.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/rclk,30,261.2,267.5,+6.3,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,59.2,27.1,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/wclk,30,261.2,266.6,+5.4,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,59.2,27.1,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/rclk,30,261.2,260.6,-0.5,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_full$_DFF_P_,20,77.1,44.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/wclk,30,261.2,261.3,+0.1,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_full$_DFF_P_,20,77.1,44.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/rclk,30,261.2,269.5,+8.3,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,31.7,-0.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/wclk,30,261.2,269.4,+8.2,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,31.7,-0.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/rclk,30,261.2,262.8,+1.6,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,44.9,12.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/wclk,30,261.2,263.4,+2.2,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,44.9,12.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/rclk,30,261.2,256.1,-5.1,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,24.4,-7.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/wclk,30,261.2,255.2,-6.0,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,24.4,-7.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/rclk,30,261.2,255.7,-5.5,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,25.3,-7.0,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/wclk,30,261.2,256.3,-4.9,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,25.3,-7.0,TX context read: macro read data through bank select and forwarding into the decision-stage registers
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/rclk,70,221.2,226.4,+5.2,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,27.1,-48.4,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/wclk,70,221.2,225.4,+4.2,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,27.1,-48.4,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/rclk,70,221.2,227.1,+5.9,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,78.2,2.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/wclk,70,221.2,228.1,+6.9,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,78.2,2.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/rclk,70,221.2,217.6,-3.6,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,47.2,-27.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/wclk,70,221.2,218.6,-2.6,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,47.2,-27.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/rclk,70,221.2,233.2,+12.0,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,55.2,-19.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/wclk,70,221.2,232.6,+11.4,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,55.2,-19.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/rclk,70,221.2,218.7,-2.5,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[30]$_DFF_P_,130,95.1,20.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/wclk,70,221.2,219.7,-1.5,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[30]$_DFF_P_,130,95.1,20.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/rclk,70,221.2,219.8,-1.4,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,114.6,39.6,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/wclk,70,221.2,218.9,-2.3,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[51]$_DFF_P_,130,114.6,39.6,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/rclk,70,221.2,226.0,+4.8,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[30]$_DFF_P_,130,40.6,-34.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/wclk,70,221.2,226.9,+5.7,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[30]$_DFF_P_,130,40.6,-34.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/rclk,70,221.2,224.7,+3.5,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[30]$_DFF_P_,130,42.2,-33.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/wclk,70,221.2,225.7,+4.5,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[30]$_DFF_P_,130,42.2,-33.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
