run,level,revision,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
top_placement_base,top,base,detailed placement,-897.1,-291713,6.4,-,-,11443,runs/top_placement_base.rst
tile_placement_base,tile,base,detailed placement,0.0,0.0,12.1,0.099 (global placement),-,4382,runs/tile_placement_base.rst
top_placement_base_tileviews,top,base,detailed placement,-701.3,-289710,12.8,-,-,-,runs/top_placement_base.rst
top_placement_base_registered_vout,top,base,detailed placement,-406.6,-189872,4.0,-,-,-,runs/top_placement_base.rst
top_placement_base_lanes,top,base,detailed placement,-531.4,-175453,7.0,-,-,-,runs/top_placement_base.rst
tile_placement_final,tile,final,detailed placement,0.0,0.0,11.6,0.099 (global placement),-,4529,runs/tile_placement_final.rst
tile_routing_trial_a,tile,base,detailed route (trial),-,-,-,857 (global route tracks),1352,-,runs/tile_floorplan_routing.rst
tile_routing_trial_b,tile,base,detailed route (trial),-,-,-,195 (global route tracks),1239,-,runs/tile_floorplan_routing.rst
tile_routing_trial_c,tile,base,detailed route (trial),-,-,-,1118 (global route tracks),0,-,runs/tile_floorplan_routing.rst
tile_routing_trial_d,tile,base,detailed route (trial),-,-,-,52 (global route tracks),685,-,runs/tile_floorplan_routing.rst
tile_routing_trial_e,tile,base,detailed route (trial),-,-,-,62 (global route tracks),0,-,runs/tile_floorplan_routing.rst
tile_routing_trial_f,tile,base,detailed route (trial),-,-,-,72 (global route tracks),0,-,runs/tile_floorplan_routing.rst
tile_placement_base_trials,tile,base,detailed placement,0.0,0.0,12.1,-,-,4382,runs/tile_placement_base.rst
tile_full_pass_base,tile,base,sign-off (routed),+58.6 (SS),0.0,+5.2 (FF),19 (global route tracks),0,4936,runs/tile_full_pass_base.rst
top_full_pass_base_second,top,base,sign-off (timing only),-53.0 (SS),-2527,+1.6,-,0 (router),-,runs/top_full_pass_base.rst
top_full_pass_base_third,top,base,sign-off (make signoff 9330d99),-47.7 (SS),-7282,+6.7 (FF),-,pass (392 windows),17161,runs/top_full_pass_base.rst
top_trial_vout_array_e,top,base,final (router extraction),-183.9 (SS),-567.5,+6.2 (FF),1468 (global route tracks),0 (router),-,runs/top_full_pass_base.rst
top_trial_vout_array_i,top,base,final (router extraction),+15.5 (SS),0.0,+7.0 (FF),851 (global route tracks),0 (router),-,runs/top_full_pass_base.rst
top_full_pass_base_fourth,top,base,sign-off (make signoff ed8f696),+46.8 (SS),0.0,+6.8 (FF),-,pass (392 windows),17145,runs/top_full_pass_base.rst
base_closure_make_signoff,top,base,sign-off (make signoff from a clean checkout of 1d0781d),+32.8 (SS),0.0,+7.4 (FF),-,pass (258 rules),16998,runs/base_closure.rst
final_closure_make_signoff,tile,final,sign-off (make signoff REV=final from a clean checkout of 48706b4),+43.5 (SS),0.0,+3.8 (FF),-,pass,5025,runs/final_closure.rst
final_closure_top_rerun,top,final,sign-off (top alone on the clean build of 48706b4; FAIL on mutants),+44.3 (SS),0.0,+9.2 (FF),-,pass (258 rules),16819,runs/final_closure.rst
release_final_tile,tile,final,sign-off with the release bars (make signoff REV=final RELEASE=1 from a clean checkout of e0e68ab),+43.5 (SS),0.0,+3.8 (FF),-,pass (42 windows),5025,runs/release.rst
release_final_top,top,final,sign-off with the release bars (make signoff REV=final RELEASE=1 from a clean checkout of e0e68ab),+44.3 (SS),0.0,+9.2 (FF),-,pass (392 windows),16819,runs/release.rst
release_base_tile,tile,base,sign-off with the release bars (make signoff RELEASE=1 from a clean checkout of e0e68ab),+58.6 (SS),0.0,+5.2 (FF),-,pass (42 windows),4936,runs/release.rst
release_base_top,top,base,sign-off with the release bars (make signoff RELEASE=1 from a clean checkout of e0e68ab),+32.8 (SS),0.0,+7.4 (FF),-,pass (392 windows),16998,runs/release.rst
