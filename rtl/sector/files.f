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
