# scripts/schedule_table.tcl, the build of final stage stamp 25a1af4f: build/hce/final.odb with build/signoff/hce/parasitics/SS.spef at SS, clk_core register mean 291.1 ps
group,pin,offset_ps,target_ps,routed_ps,difference_ps,launch,capture,capture_registers,slack_ps,slack_without_offset_ps,path
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/rclk,30,261.1,262.3,+1.3,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,24.6,-7.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/wclk,30,261.1,262.5,+1.4,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,24.6,-7.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/rclk,30,261.1,268.2,+7.1,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,17.4,-14.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/wclk,30,261.1,267.3,+6.2,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,17.4,-14.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/rclk,30,261.1,276.7,+15.6,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,25.3,-7.0,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/wclk,30,261.1,276.6,+15.5,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,25.3,-7.0,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/rclk,30,261.1,262.8,+1.7,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,26.9,-5.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/wclk,30,261.1,263.5,+2.4,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,26.9,-5.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/rclk,30,261.1,269.4,+8.3,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,62.9,30.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/wclk,30,261.1,269.5,+8.4,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,62.9,30.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/rclk,30,261.1,250.1,-11.0,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,61.6,29.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/wclk,30,261.1,250.8,-10.3,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,61.6,29.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/rclk,30,261.1,273.2,+12.1,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,52.7,20.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/wclk,30,261.1,274.1,+13.0,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,52.7,20.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/rclk,30,261.1,261.3,+0.2,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,49.7,17.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/wclk,30,261.1,261.2,+0.1,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,49.7,17.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/rclk,70,221.1,222.2,+1.1,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,21.7,-54.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/wclk,70,221.1,223.1,+2.0,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,21.7,-54.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/rclk,70,221.1,221.9,+0.8,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,94.7,18.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/wclk,70,221.1,222.5,+1.4,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,94.7,18.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/rclk,70,221.1,231.1,+10.0,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,29.3,-45.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/wclk,70,221.1,230.1,+9.1,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[36]$_DFF_P_,130,29.3,-45.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/rclk,70,221.1,231.4,+10.3,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,30.7,-44.6,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/wclk,70,221.1,230.4,+9.3,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[40]$_DFF_P_,130,30.7,-44.6,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/rclk,70,221.1,227.0,+5.9,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,99.2,24.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/wclk,70,221.1,228.0,+6.9,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,99.2,24.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/rclk,70,221.1,216.9,-4.2,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,122.2,47.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/wclk,70,221.1,217.0,-4.1,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,122.2,47.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/rclk,70,221.1,233.1,+12.0,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,28.5,-46.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/wclk,70,221.1,234.0,+12.9,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,28.5,-46.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/rclk,70,221.1,222.2,+1.1,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,39.9,-35.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/wclk,70,221.1,222.3,+1.2,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[31]$_DFF_P_,130,39.9,-35.1,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
