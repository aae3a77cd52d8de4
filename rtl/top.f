rtl/iowc_pkg.sv
rtl/common/iowc_sync.sv
rtl/common/iowc_reset_sync.sv
rtl/common/iowc_clock_gate.sv
rtl/common/iowc_clock_mux.sv
rtl/mem/iowc_mbist_collar.sv
rtl/mem/iowc_mbist_engine.sv
rtl/mem/iowc_ram_256x128.sv
rtl/mem/iowc_ram_64x256.sv
rtl/mem/iowc_regfile_64x64.sv
rtl/mem/iowc_regfile_128x64.sv
rtl/bank/iowc_bank_pkg.sv
rtl/bank/iowc_bank_queue.sv
rtl/bank/iowc_bank_issue.sv
rtl/bank/iowc_bank_tag.sv
rtl/bank/iowc_bank_plru.sv
rtl/bank/iowc_bank_miss.sv
rtl/bank/iowc_bank_evict.sv
rtl/bank/iowc_bank_tracker.sv
rtl/bank/iowc_bank_withdraw.sv
rtl/bank/iowc_bank_atomic.sv
rtl/bank/iowc_bank_column.sv
rtl/bank/iowc_bank_data.sv
rtl/bank/iowc_bank_output.sv
rtl/bank/iowc_bank_test.sv
rtl/bank/iowc_bank_control.sv
rtl/bank/iowc_bank.sv
rtl/top/iowc_first_one.sv
rtl/top/iowc_beat_buffer.sv
rtl/top/iowc_request_port.sv
rtl/top/iowc_order_queue.sv
rtl/top/iowc_request_crossbar.sv
rtl/top/iowc_fabric_receive.sv
rtl/top/iowc_bank_interface.sv
rtl/top/iowc_completion_port.sv
rtl/top/iowc_fabric_transmit.sv
rtl/top/iowc_ahb_slave.sv
rtl/top/iowc_core_registers.sv
rtl/top/iowc_tap.sv
rtl/top/iowc_mbist_control.sv
rtl/top/iowc.sv
