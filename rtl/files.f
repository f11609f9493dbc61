rtl/dnp_pkg.sv
rtl/dnp_sync.sv
rtl/dnp_reset_sync.sv
rtl/dnp_clock_gate.sv
rtl/dnp_sram_256x64.sv
rtl/dnp_sram_128x64.sv
rtl/dnp_sram_256x32.sv
rtl/dnp_sram_256x128.sv
rtl/dnp_async_fifo.sv
rtl/dnp_config.sv
rtl/dnp_decoder.sv
rtl/dnp_ingress.sv
rtl/dnp_schedule.sv
rtl/dnp_window.sv
rtl/dnp_bilateral_tap.sv
rtl/dnp_bilateral.sv
rtl/dnp_recip_rsqrt.sv
rtl/dnp_normals.sv
rtl/dnp_depth_mean.sv
rtl/dnp_downsample.sv
rtl/dnp_tiles.sv
rtl/dnp_drain.sv
rtl/keila_dnp.sv
