rtl/otm_adder_pkg.sv
rtl/otm_calendar.sv
rtl/otm_class.sv
rtl/otm_clock_gate.sv
rtl/otm_dequeue.sv
rtl/otm_dispatch.sv
rtl/otm_drop_fifo.sv
rtl/otm_finish.sv
rtl/otm_free_list.sv
rtl/otm_hash.sv
rtl/otm_ingress.sv
rtl/otm_queue.sv
rtl/otm_reg_port.sv
rtl/otm_regfile.sv
rtl/otm_regfile_128x64.sv
rtl/otm_reset_sync.sv
rtl/otm_result.sv
rtl/otm_slice.sv
rtl/otm_slice_ager.sv
rtl/otm_slice_early_drop.sv
rtl/otm_slice_queue.sv
rtl/otm_slice_service.sv
rtl/otm_slice_update.sv
rtl/otm_sram_256x128.sv
rtl/otm_store.sv
rtl/otm_sync.sv
rtl/otm_top.sv
rtl/otm_walk.sv
