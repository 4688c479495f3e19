run,level,netlist,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
lane-pdn-split,lane,stand-in,3_pdn (failed),,,,,,2111,51.5,lane-pdn-split.rst
lane-halo,lane,stand-in,5_gpl,,,,0.0994,,2322,71.8,lane-halo.rst
lane-checks,lane,stand-in,5_gpl (bad inputs),,,,,,,,lane-checks.rst
lane-first,lane,lane RTL,7_detail,-150.5,-1106.3,2.3,0.0995,,3637,51.5 at floorplan,lane-first.rst
lane-setup-repair,lane,lane RTL,7_detail,62.7,0.0,2.2,0.0995,,3576,51.5 at floorplan,lane-first.rst
