# spare inverter pair ahead of the data pin of offset_y[4], an APB register
set register {registers/offset_y\[4\]$_SDFFE_PP0P_}
set data [net_of $register D]

take spare_g46_inv_0
take spare_g46_inv_1
break_tie spare_g46_inv_0 A
break_tie spare_g46_inv_1 A

disconnect $register D
connect spare_g46_inv_0 A $data
connect spare_g46_inv_0 Y trial_offset_y4_inverted
connect spare_g46_inv_1 A trial_offset_y4_inverted
connect spare_g46_inv_1 Y trial_offset_y4_restored
connect $register D trial_offset_y4_restored
