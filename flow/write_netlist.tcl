set build $::env(LEVEL_BUILD)
set design [file tail $build]
read_db $build/final.odb
write_verilog -include_pwr_gnd $build/views/${design}_pg.v
