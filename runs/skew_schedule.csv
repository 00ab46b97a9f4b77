# scripts/schedule_table.tcl, the build of final stage stamp 4de087f1: build/hce/final.odb with build/signoff/hce/parasitics/SS.spef at SS, clk_core register mean 287.2 ps
group,pin,offset_ps,target_ps,routed_ps,difference_ps,launch,capture,capture_registers,slack_ps,slack_without_offset_ps,path
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/rclk,30,257.2,245.2,-12.0,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_full$_DFF_P_,20,26.6,-5.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/wclk,30,257.2,245.0,-12.2,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_full$_DFF_P_,20,26.6,-5.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/rclk,30,257.2,261.3,+4.1,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,7.9,-24.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/wclk,30,257.2,262.3,+5.1,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,7.9,-24.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/rclk,30,257.2,255.6,-1.6,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,71.7,39.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/wclk,30,257.2,254.6,-2.6,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_full$_DFF_P_,20,71.7,39.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/rclk,30,257.2,242.9,-14.3,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_full$_DFF_P_,20,91.1,58.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/wclk,30,257.2,243.6,-13.6,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_full$_DFF_P_,20,91.1,58.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/rclk,30,257.2,273.2,+16.0,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,30.5,-1.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/wclk,30,257.2,273.1,+15.9,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,30.5,-1.8,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/rclk,30,257.2,263.7,+6.5,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,37.6,5.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/wclk,30,257.2,264.4,+7.2,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,37.6,5.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/rclk,30,257.2,261.0,+3.8,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,24.3,-7.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/wclk,30,257.2,260.1,+2.9,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_full$_DFF_P_,20,24.3,-7.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/rclk,30,257.2,261.6,+4.4,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,24.3,-7.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/wclk,30,257.2,261.7,+4.5,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_full$_DFF_P_,20,24.3,-7.9,TX context read: macro read data through bank select and forwarding into the decision-stage registers
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/rclk,70,217.2,221.2,+4.0,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[55]$_DFF_P_,130,0.7,-74.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/wclk,70,217.2,220.2,+3.0,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[55]$_DFF_P_,130,0.7,-74.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/rclk,70,217.2,223.0,+5.8,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[28]$_DFF_P_,130,55.8,-19.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/wclk,70,217.2,223.1,+5.9,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[28]$_DFF_P_,130,55.8,-19.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/rclk,70,217.2,212.2,-5.0,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[59]$_DFF_P_,130,46.1,-28.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/wclk,70,217.2,213.1,-4.1,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[59]$_DFF_P_,130,46.1,-28.9,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/rclk,70,217.2,213.0,-4.2,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[55]$_DFF_P_,130,34.4,-40.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/wclk,70,217.2,212.4,-4.8,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[55]$_DFF_P_,130,34.4,-40.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/rclk,70,217.2,208.6,-8.6,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[28]$_DFF_P_,130,81.0,6.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/wclk,70,217.2,209.6,-7.6,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[28]$_DFF_P_,130,81.0,6.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/rclk,70,217.2,209.8,-7.4,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[28]$_DFF_P_,130,83.2,8.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/wclk,70,217.2,208.9,-8.3,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[28]$_DFF_P_,130,83.2,8.2,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/rclk,70,217.2,219.1,+1.9,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[17]$_DFF_P_,130,37.7,-37.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/wclk,70,217.2,220.1,+2.9,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[17]$_DFF_P_,130,37.7,-37.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/rclk,70,217.2,219.1,+1.9,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[17]$_DFF_P_,130,39.0,-36.4,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/wclk,70,217.2,219.3,+2.1,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[17]$_DFF_P_,130,39.0,-36.4,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
