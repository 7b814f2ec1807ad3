# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_tap_corner slow
set sram_clock_lead 60.0
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_ps 25.0
set sram_lead_tolerance 15.0
set hold_margin 10.0

