# gbx_top ahead of the first repair

# Buffer scan_en and scan_mode at their ports and free them for this step.
# The SDC holds both constant, so buffer_ports and repair_design passed them
# over, and scan_en reached its 3,750 pins straight from the port.
foreach name {scan_en scan_mode} {
  unset_case_analysis [get_ports $name]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${name}_port_buffer \
    -net_name ${name}_buffered
}
