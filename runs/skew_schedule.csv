# scripts/schedule_table.tcl, run 11: build/clean11/final.odb with build/clean11signoff/parasitics/SS.spef at SS, clk_core register mean 296.0 ps
group,pin,offset_ps,target_ps,routed_ps,difference_ps,launch,capture,capture_registers,slack_ps,slack_without_offset_ps,path
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/rclk,30,266.0,262.4,-3.6,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_full$_DFF_P_,20,41.6,9.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[0].ram.macro/wclk,30,266.0,262.5,-3.5,tx.lookup.bank_ram[0].ram.macro,tx.lookup.decision_full$_DFF_P_,20,41.6,9.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/rclk,30,266.0,274.9,+8.9,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,28.4,-3.7,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[1].ram.macro/wclk,30,266.0,275.8,+9.9,tx.lookup.bank_ram[1].ram.macro,tx.lookup.decision_full$_DFF_P_,20,28.4,-3.7,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/rclk,30,266.0,260.6,-5.4,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,79.6,47.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[2].ram.macro/wclk,30,266.0,261.5,-4.4,tx.lookup.bank_ram[2].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,79.6,47.4,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/rclk,30,266.0,255.8,-10.1,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,92.4,60.1,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[3].ram.macro/wclk,30,266.0,254.8,-11.1,tx.lookup.bank_ram[3].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,92.4,60.1,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/rclk,30,266.0,269.8,+3.9,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,32.0,-0.0,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[4].ram.macro/wclk,30,266.0,269.7,+3.7,tx.lookup.bank_ram[4].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,32.0,-0.0,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/rclk,30,266.0,275.8,+9.8,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,45.6,13.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[5].ram.macro/wclk,30,266.0,276.4,+10.5,tx.lookup.bank_ram[5].ram.macro,tx.lookup.decision_full$_DFF_P_,20,45.6,13.5,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/rclk,30,266.0,268.2,+2.2,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,14.8,-17.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[6].ram.macro/wclk,30,266.0,269.1,+3.2,tx.lookup.bank_ram[6].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,14.8,-17.3,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/rclk,30,266.0,271.9,+6.0,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,10.6,-21.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
tx_context_macros,tx.lookup.bank_ram[7].ram.macro/wclk,30,266.0,272.6,+6.6,tx.lookup.bank_ram[7].ram.macro,tx.lookup.decision_line_delta[11]$_DFF_P_,20,10.6,-21.6,TX context read: macro read data through bank select and forwarding into the decision-stage registers
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/rclk,70,226.0,228.9,+2.9,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,14.4,-61.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[0].ram.macro/wclk,70,226.0,229.8,+3.9,rx.context_loop.gen_bank[0].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,14.4,-61.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/rclk,70,226.0,232.4,+6.5,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,26.9,-48.5,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[1].ram.macro/wclk,70,226.0,231.5,+5.5,rx.context_loop.gen_bank[1].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,26.9,-48.5,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/rclk,70,226.0,232.1,+6.2,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,23.1,-52.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[2].ram.macro/wclk,70,226.0,231.2,+5.2,rx.context_loop.gen_bank[2].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,23.1,-52.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/rclk,70,226.0,232.1,+6.1,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,33.9,-41.4,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[3].ram.macro/wclk,70,226.0,233.0,+7.1,rx.context_loop.gen_bank[3].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,33.9,-41.4,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/rclk,70,226.0,224.9,-1.1,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[20]$_DFF_P_,130,72.7,-2.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[4].ram.macro/wclk,70,226.0,225.9,-0.1,rx.context_loop.gen_bank[4].ram.macro,rx.context_loop.write_context[20]$_DFF_P_,130,72.7,-2.3,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/rclk,70,226.0,225.8,-0.1,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,71.9,-3.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[5].ram.macro/wclk,70,226.0,224.9,-1.1,rx.context_loop.gen_bank[5].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,71.9,-3.0,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/rclk,70,226.0,233.2,+7.3,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,24.5,-50.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[6].ram.macro/wclk,70,226.0,234.2,+8.2,rx.context_loop.gen_bank[6].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,24.5,-50.7,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/rclk,70,226.0,226.3,+0.3,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,34.1,-40.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
rx_context_macros,rx.context_loop.gen_bank[7].ram.macro/wclk,70,226.0,226.4,+0.4,rx.context_loop.gen_bank[7].ram.macro,rx.context_loop.write_context[43]$_DFF_P_,130,34.1,-40.8,RX context read: macro read data through bank select and forwarding select and add into rx.context_loop.write_context
