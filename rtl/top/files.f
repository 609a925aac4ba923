rtl/lib/scg_sync.sv
rtl/lib/scg_test_mux.sv
rtl/lib/scg_test_clock_mux.sv
rtl/lib/scg_reset_sync.sv
rtl/lib/scg_clock_gate.sv
rtl/sector/scg_threshold_ram.sv
rtl/sector/scg_bank.sv
rtl/sector/scg_threshold.sv
rtl/sector/scg_bank_writer.sv
rtl/sector/scg_candidate_queue.sv
rtl/sector/scg_scheduler.sv
rtl/sector/scg_bank_arbiter.sv
rtl/sector/scg_crossbar.sv
rtl/sector/scg_gather_engine.sv
rtl/sector/scg_record_out.sv
rtl/sector/scg_sector.sv
rtl/top/scg_pad_in.sv
rtl/top/scg_pad_out.sv
rtl/top/scg_clock_mux.sv
rtl/top/scg_tx_divider.sv
rtl/top/scg_rx_capture.sv
rtl/top/scg_rx_fifo.sv
rtl/top/scg_demux.sv
rtl/top/scg_record_fifo.sv
rtl/top/scg_merge.sv
rtl/top/scg_framer.sv
rtl/top/scg_spi.sv
rtl/top/scg_regs.sv
rtl/top/mariner_scg.sv
