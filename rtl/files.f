rtl/txc_pkg.sv
rtl/txc_clock_gate.sv
rtl/txc_input_buffer.sv
rtl/txc_merge.sv
rtl/txc_tag_ctrl.sv
rtl/txc_tag_bank.sv
rtl/txc_miss_queue.sv
rtl/txc_fill_buffer.sv
rtl/txc_fifo_ram.sv
rtl/txc_latency_fifo.sv
rtl/txc_head_ctrl.sv
rtl/txc_data_bank.sv
rtl/txc_crossbar.sv
rtl/txc_texel_decoder.sv
rtl/txc_output.sv
rtl/txc_back_end.sv
rtl/kokanee_txc.sv
