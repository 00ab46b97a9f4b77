# scripts/schedule_table.tcl, the build of eco-final stage stamp 13ca7dfa: build/hce/eco/final.odb with build/signoff/hce/parasitics/SS.spef at SS, clk_core register mean 291.0 ps
group,pin,offset_ps,target_ps,routed_ps,difference_ps,launch,capture,capture_registers,slack_ps,slack_without_offset_ps,path
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/rclk,30,261.0,262.3,+1.4,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,24.6,-7.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/wclk,30,261.0,262.5,+1.5,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,24.6,-7.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/rclk,30,261.0,268.2,+7.3,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,17.5,-14.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/wclk,30,261.0,267.3,+6.3,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,17.5,-14.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/rclk,30,261.0,268.9,+8.0,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,33.7,1.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/wclk,30,261.0,268.9,+7.9,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,33.7,1.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/rclk,30,261.0,262.8,+1.8,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,27.0,-5.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/wclk,30,261.0,263.4,+2.5,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,27.0,-5.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/rclk,30,261.0,269.4,+8.4,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,62.9,30.7,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/wclk,30,261.0,269.5,+8.6,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,62.9,30.7,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/rclk,30,261.0,250.3,-10.7,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,61.5,29.2,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/wclk,30,261.0,250.9,-10.1,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,61.5,29.2,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/rclk,30,261.0,273.2,+12.2,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,52.7,20.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/wclk,30,261.0,274.1,+13.1,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,52.7,20.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/rclk,30,261.0,261.1,+0.1,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,50.0,17.7,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/wclk,30,261.0,261.0,+0.0,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,50.0,17.7,TX context read: macro read data through bank select and forwarding into the decision-stage registers
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/rclk,70,221.0,222.2,+1.2,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,21.4,-54.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/wclk,70,221.0,223.1,+2.1,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,21.4,-54.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/rclk,70,221.0,221.9,+0.9,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,94.9,19.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/wclk,70,221.0,222.5,+1.6,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,94.9,19.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/rclk,70,221.0,231.1,+10.1,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,29.6,-45.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/wclk,70,221.0,230.1,+9.2,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,29.6,-45.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/rclk,70,221.0,231.4,+10.4,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,30.4,-44.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/wclk,70,221.0,230.4,+9.5,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,30.4,-44.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/rclk,70,221.0,227.0,+6.0,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,98.8,23.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/wclk,70,221.0,227.9,+7.0,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,98.8,23.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/rclk,70,221.0,216.8,-4.2,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,121.9,46.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/wclk,70,221.0,216.9,-4.0,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,121.9,46.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/rclk,70,221.0,233.0,+12.1,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,28.2,-47.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/wclk,70,221.0,234.0,+13.0,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,28.2,-47.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/rclk,70,221.0,222.1,+1.1,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,39.7,-35.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/wclk,70,221.0,222.2,+1.2,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,39.7,-35.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
