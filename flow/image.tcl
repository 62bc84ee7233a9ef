# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set result_dir $::env(PNR_RESULTS)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $result_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $result_dir/sarlat_favg.def

# Draw macros, rows, straps, pins and regions at 4 um a pixel
save_image -resolution 4.0 $::env(PNR_IMAGE)
