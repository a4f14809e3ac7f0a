rtl/amu_sync.sv
rtl/amu_reset.sv
rtl/amu_clock_gate.sv
rtl/amu_bank_ram.sv
rtl/amu_table_ram.sv
rtl/amu_state_rf.sv
rtl/amu_ctrl_decode.sv
rtl/amu_ctrl_slave.sv
rtl/amu_ctrl_core.sv
rtl/amu_ctrl.sv
rtl/amu_htable.sv
rtl/amu_ingress_buffer.sv
rtl/amu_ingress_residue.sv
rtl/amu_ingress_finder.sv
rtl/amu_ingress_rotator.sv
rtl/amu_ingress_alloc.sv
rtl/amu_ingress.sv
rtl/amu_order.sv
rtl/amu_queue_slots.sv
rtl/amu_queue_fifo.sv
rtl/amu_queue.sv
rtl/amu_bank_pair.sv
rtl/amu_dispatch_arbiter.sv
rtl/amu_dispatch_credit.sv
rtl/amu_dispatch_output.sv
rtl/amu_dispatch.sv
rtl/amu_write_buffer.sv
rtl/amu.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_128x64.sv
tb/amu_ref_model.sv
tb/amu_tb_agents.sv
tb/amu_tb.sv
