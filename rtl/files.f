rtl/common/clock_gate.sv
rtl/common/revision_bit.sv
rtl/common/sync_2ff.sv
rtl/common/mbist_collar.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x64.sv
rtl/common/sram_256x32.sv
rtl/common/mbist_ctrl.sv
rtl/slice/lane_group.sv
rtl/slice/priority_encoder.sv
rtl/slice/slice_centre.sv
rtl/slice/dpi_slice.sv
rtl/top/stream_input.sv
rtl/top/spine_request.sv
rtl/top/context_pipeline.sv
rtl/top/result_merge.sv
rtl/top/result_fifo.sv
rtl/top/event_counters.sv
rtl/top/core_control.sv
rtl/top/ahb_slave.sv
rtl/top/tap_controller.sv
rtl/top/dpi_top.sv
