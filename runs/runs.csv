run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
pdn_plan_grid,2026-12-24,9322f89,power grid (PDN-0179 as planned; upper-layer DRC on the grid),,,,,V7.M8.AUX.2 only (per via master),,
place_first,2026-12-24,a5ffdd7,detailed placement,118.5,0.0,-11.8,0.33% of tiles,not routed,6774.4,51420
place_grid,2026-12-24,9322f89,detailed placement,134.8,0.0,-11.8,0.29% of tiles,not routed,6773.4,51408
cts_hold,2026-12-24,9322f89,clock tree (failed: RSZ-0060),,,-15.9,,not routed,,
cts_hold,2026-12-24,9322f89,clock tree (run 4),15.8,0.0,13.1,,not routed,7585.5,57660
grt_layers,2026-12-24,bb2d00f,global route (stock 0.25),,,,0,not routed,,
grt_layers,2026-12-24,bb2d00f,global route (0.65/0.45/0.15),0.5,0.0,,0,not routed,,
route_first,2026-12-24,4950bb3,detailed route and GDS (sign-off: electrical fails),7.6,0.0,5.7,0,0,7604.7,58016
route_second,2026-12-24,fb15b85,detailed route and GDS (sign-off passes),15.0,0.0,7.2,0,0,7584.5,57772
leakage_recovery,2026-12-24,40439ba,leakage recovery ECO on the routed database (sign-off passes; quarter ratio 39.7%),11.7,0.0,7.2,0,0,7584.5,57772
clock_power,2026-12-24,c6822dd,clock tree with the clock power step (placement estimate; tree above the gates 0.711 to 0.573 mW; not routed),,,,,not routed,,
clean_s3_fix,2026-12-24,c8139e9,clock tree (stopped: clock power step widened the SS spread by 3.0 ps),,,,,not routed,,
make_signoff_final,2026-12-24,4a4bafc,whole sign-off of the final database (SIGNOFF PASS; upset-netlist fails),11.7,0.0,7.2,0,0,7584.5,57772
clean_s3_rtl,2026-12-25,5fd84e1,whole make signoff from a clean checkout (SIGNOFF FAIL: TT clock slew 66.0 ps at 3 pins; views-check FF setup +5.6 ps; every other own check passes),19.2,0.0,0.6,0,0,7589.9,57963
clean_clock_power_v2,2026-12-25,c574573,whole make signoff from a clean checkout with the clock power step (SIGNOFF FAIL: hold -0.045 ps at FF on a scan path; tree above the gates 0.563 mW; quarter ratio 38.9%),24.1,0.0,-0.045,0,0,7587.2,
release_1_0,2026-12-25,0ecd84a,whole make signoff from a clean checkout (SIGNOFF PASS; every own check passes; signoff --release passes),13.2,0.0,11.3,0,0,7588.8,57956
release_1_1_first,2026-12-25,47219ba,whole make signoff from a clean checkout (SIGNOFF FAIL: routing min-area and corner spacing; DRC and LVS; the repair stage's database had lost the router's patch wires to extraction),14.1,0.0,12.1,0,0 in the router; 13785 M2 min-area in sign-off,7370.0,55881
release_1_1,2026-12-25,a04ad2a,make signoff in the same clone moved to a04ad2a; repair stage onward run again (SIGNOFF PASS 28 checks with --record),14.1,0.0,12.1,0,0,7370.0,55881
dev_1_1_rebuild,2026-12-25,25956fa,make gds on a clean clone (routed database for the ECO round and the rehearsal; repair lines equal to release 1.1's),14.2,0.0,12.2,0,0,,
eco_round_hold15_first,2026-12-25,bfddf24,ECO round on the routed database of 25956fa at a hold margin of 15 ps (136 HB4xp67 added; 274 nets to route) stopped twice in router pass 1 to keep a release run in memory; no database written,,,,,388 at 80% of pass 1,,
spares_first,2026-12-25,984b31e,whole make signoff from a clean checkout; stopped in the clock power step on the spare flops' tied clock pins,,,,,not routed,,
spares_second,2026-12-25,d2a12e9,whole make signoff from a clean checkout; detailed route killed for memory in pass 2 beside an ECO round trial,,,,0,2184 at 30% of pass 2,,
spares_third,2026-12-25,bfddf24,whole make signoff from a clean checkout (SIGNOFF FAIL: spare tie nets named as their tie cells stop the netlist checks; one net 46 ps over the slew limit; TT clock slew 61.1 ps),33.7,0.0,12.2,0,0,7442.5,56592
eco_round_hold15,2026-12-25,0aac180,ECO round on the routed database of 25956fa at a hold margin of 15 ps (136 HB4xp67; 274 nets routed; passes 522/350/349/2/0; 48 min; 23.8 GB); func hold FF 12.23 to 14.31 ps,13.9,0.0,14.3,,0 in the router,,
release_1_2,2026-12-26,2b66883,whole make signoff from a clean checkout (SIGNOFF PASS and every own check; setup +1.30 ps against the job's +13.2 ps; idle ratio 5.91%),1.3,0.0,12.8,0,0,7464.3,56572
rehearsal_keepclear_dev,2026-12-26,3f52e56,metal-only rehearsal on the final database of bfddf24 (40 endpoints; 12 corner-spacing markers after attempt 1; none after attempt 2 with 12 boxes kept clear; held masks unchanged),33.1,0.0,12.4,,0 in the router check,,
rehearsal_ndr_trials,2026-12-26,2b66883,metal-only rehearsal on the final database of bfddf24 with a wider-spacing rule on the routed nets in the router's session; stopped by hand (twice the spacing: 351 violations after pass 4; corner spacing as the rule: 521 after pass 2),,,,,351 and 521 in the router,,
release_1_2_rebuild,2026-12-26,ca53ad1,whole make signoff from a clean checkout on a second machine (SIGNOFF PASS and every own check; release 1.2's figures to the last digit; stopped once in the repair stage after routing and started again in the same folder),1.3,0.0,12.8,0,0,7464.3,56572
rehearsal_1_2_signed,2026-12-26,ca53ad1,metal-only rehearsal on the rebuilt release 1.2 database (18 endpoints; 23 spares; no marker after attempt 4; held masks unchanged); signoff/dfu_eco.toml --record then SIGNOFF PASS with frozen 14 of 14 and record 24 of 24,1.1,0.0,13.8,,0,7464.3,
setup_target_rerun,2026-12-26,6942ac2,make signoff rerun from the repair stage after routing on a copy of the rebuilt release 1.2 build folder (45 faster twins; SIGNOFF PASS and every own check; idle ratio 5.95%),15.5,0.0,12.5,0,0,7464.3,56572
release_1_3,2026-12-26,253e942,whole make signoff from a clean checkout (every own check PASS; sign-off FAIL on record alone: wire length 4.7% under release 1.2's recorded figure; idle ratio 5.60%),18.0,0.0,11.9,0,0,7452.1,56442
release_1_3_record,2026-12-26,a0cb200,signoff --record (SIGNOFF PASS 28) then --release (SIGNOFF PASS 29 with record 24 of 24) on the database of the run above,18.0,0.0,11.9,0,0,7452.1,56442
release_1_3_repeat,2026-12-26,a0cb200,whole make signoff from a clean checkout with the new record (SIGNOFF PASS 29 with lock and record; every own check PASS; figures equal to release_1_3),18.0,0.0,11.9,0,0,7452.1,56442
