# Scan cells and ports

set scan_enable_port scan_en_i
set scan_in_port scan_in_i
set scan_out_port scan_out_o
set scan_flops {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_flop_pattern SDFH*
set scan_inverter INVx2_ASAP7_75t_L
