# gbx_top ahead of the first repair

# Free scan_en and scan_mode for timing in this step
# The SDC holds both constant. Their trees were built after global placement
# and are dont_touch, so repair_design reads their slews and leaves them as built.
foreach name {scan_en scan_mode} {
  unset_case_analysis [get_ports $name]
}
