run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
rxlane_place_1,rxlane,floorplan (stopped),,,,,,3280.5
rxlane_place_2,rxlane,place,-169.9,-315.0,-10.0,0,,3280.5
rxlane_place_3,rxlane,place,-168.7,-313.0,-10.0,0,,3280.5
rxfab_place_1,rxfab,place,-192.4,-2158.8,-122.9,0,,42007.9
rxlane_route_1,rxlane,route (fill; gds),15.0,0.0,16.2,0,0,3280.5
rxlane_route_2,rxlane,route (fill; gds),-1.2,-1.2,23.7,0,0,3280.5
rxfab_route_1,rxfab,route (fill; gds),55.6,0.0,-276.4,0,0,42007.9
rxfab_route_2,rxfab,route (fill; gds),110.2,0.0,-270.3,0,0,42007.9
rxfab_route_3,rxfab,route (fill; gds),46.3,0.0,-270.2,0,0,41007.7
rxlane_route_3,rxlane,route (fill; gds),-1.6,-1.6,12.9,0,0,3280.5
rxfab_route_4,rxfab,route (fill; gds),79.8,0.0,10.4,0,0,41007.7
rxlane_eco_1,rxlane,eco (final; gds),-1.4,-1.4,12.4,,0,3280.5
rxfab_eco_1,rxfab,eco (final; gds),20.4,0.0,14.8,,0,41007.7
rxlane_route_4,rxlane,route and ECO (final; gds),10.1,0.0,8.2,0,0,3280.5
rxfab_route_5,rxfab,route and ECO (final; gds),72.1,0.0,9.1,0,0,40607.6
rxlane_signoff_3,rxlane,sign-off (whole; record),27.7,0.0,7.9,,0,3280.5
rxfab_signoff_2,rxfab,sign-off (whole; record),76.1,0.0,10.0,,0,40607.6
release_1_0_rxlane,rxlane,release sign-off (make signoff),27.7,0.0,7.9,0,0,3280.5
release_1_0_rxfab,rxfab,release sign-off (make signoff),76.1,0.0,10.0,0,0,40607.6
rxfab_eco_2,rxfab,release 1.1 ECO (insert; repair; new-path hold; final; gds),76.3,0.0,9.9,0,0,40607.6
release_1_1_rxlane,rxlane,release sign-off (make signoff),27.7,0.0,7.9,0,0,3280.5
release_1_1_rxfab,rxfab,release sign-off (make signoff; release 1.0 top),76.1,0.0,10.0,0,0,40607.6
release_1_1_rxfab_eco,rxfab,release sign-off (make signoff; release 1.1 ECO top),76.3,0.0,9.9,0,0,40607.6
rxlane_route_5,rxlane,release 1.2 route and ECO (final; gds),4.7,0.0,9.5,0,0,3280.5
rxfab_route_6,rxfab,release 1.2 route and ECO (final; gds; clean build of 2b62890),66.8,0.0,8.8,0,0,40607.6
rxlane_signoff_4,rxlane,release 1.2 sign-off (whole; record),20.4,0.0,9.5,,0,3280.5
rxfab_signoff_4,rxfab,release 1.2 sign-off (whole; record over an earlier lane view; superseded),62.3,0.0,9.3,,0,40607.6
rxfab_signoff_5,rxfab,release 1.2 sign-off (whole; record on the clean build of 2b62890),71.6,0.0,8.8,,0,40607.6
release_1_2_rxlane,rxlane,release sign-off (make signoff),20.4,0.0,9.5,0,0,3280.5
release_1_2_rxfab,rxfab,release sign-off (make signoff),71.6,0.0,8.8,0,0,40607.6
rxfab_eco_3,rxfab_eco,release 1.3 metal-only change (router; runs/rxfab_eco_3.rst),66.2,0.0,8.9,0,0,40607.6
rxfab_eco_signoff_1,rxfab_eco,release 1.3 sign-off (whole; earlier build with revision spares; failed rtl electrical goals),71.1,0.0,8.8,,0,40607.6
rxfab_eco_signoff_2,rxfab_eco,release 1.3 sign-off (whole; record),71.0,0.0,8.8,,0,40607.6
release_1_3_rxlane,rxlane,release sign-off (make signoff of release 1.3),20.4,0.0,9.5,0,0,3280.5
release_1_3_rxfab,rxfab,release sign-off (make signoff of release 1.3; 1.2's top),71.6,0.0,8.8,0,0,40607.6
release_1_3_rxfab_eco,rxfab_eco,release sign-off (make signoff of release 1.3; 1.3's top),71.0,0.0,8.8,0,0,40607.6
power_recovery_1_rxlane,rxlane,release 1.3 baseline (sign-off slack and power),20.4,,9.5,,,
power_recovery_1_rxfab_eco,rxfab_eco,release 1.3 baseline (sign-off slack and power),71.0,,8.8,,,
rxlane_route_6,rxlane,whole sign-off of the 1.4 lane (commit c88e24a; goals fail on power),22.4,0.0,9.8,0,0,3280.5
rxfab_route_7a,rxfab,whole sign-off of 1.4 top build A (commit 9331d09; goals fail on setup and power),55.3,0.0,10.0,0,0,40607.6
rxfab_route_7b,rxfab,sign-off slack and power checks of 1.4 top build B (commit 8bc7f05),68.9,0.0,9.1,0,,40607.6
rxlane_route_7_b3,rxlane,whole sign-off of the repaired lane at 1.3's outline (commit 69094cc; floorplan check fails on utilization),24.2,0.0,10.8,0,0,3280.5
rxfab_route_8_b3,rxfab,whole sign-off of the repaired top (commit 69094cc),70.8,0.0,8.3,0,0,40807.7
rxlane_route_7_b4,rxlane,whole sign-off of the repaired lane at 41.04 um (commit 4bf98f9; goals fail on setup),12.2,0.0,14.7,0,0,3368.6
rxfab_route_8_b4,rxfab,whole sign-off of the top on 41.04 um lanes (commit 4bf98f9; goals fail on setup and hold; levels fails with the lane),46.9,0.0,7.5,0,0,41486
rxlane_route_7_b5,rxlane,whole sign-off of the repaired lane with flag launcher leaves (layout of commit 330551e),23.3,0.0,12.6,0,0,3368.6
rxfab_route_8_b5,rxfab,whole sign-off of the top with half-cycle launchers ahead of the mean (layout of commit 330551e),66.9,0.0,9.5,0,0,41486
release_1_4_rxlane,rxlane,release sign-off of release 1.4 from a clean clone (commit 915ff56),23.3,0.0,12.6,0,0,3368.6
release_1_4_rxfab,rxfab,release sign-off of release 1.4 from a clean clone (commit 915ff56),66.9,0.0,9.5,0,0,41486
