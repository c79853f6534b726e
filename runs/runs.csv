run,level,revision,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
top_placement_base,top,base,detailed placement,-897.1,-291713,6.4,-,-,11443,runs/top_placement_base.rst
