run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
place_m5,c3c6ced,placement (ideal clocks),66,0,,0,,8268,43740,
route_m5,c3c6ced,signoff slack and electrical,84.7,0,7.5,0,0,8573,,first_full_pass.rst
route_m6,d1a3375,signoff slack electrical and clocks,55.7,0,9.0,0,0,9898,57124,first_full_pass.rst
signoff_m6,d1a3375,whole signoff,55.7,0,9.0,0,0,9898,57124,first_full_pass.rst
grid_m6,fe853c0,signoff slack electrical clocks routing; power and ir on a copy,59.4,0,5.7,0,0,9899,,first_full_pass.rst
signoff_m6_hold,71c7221,whole signoff PASS,52.4,0,13.7,0,0,9940,57411,first_full_pass.rst
clean_make_signoff,246b71d,make signoff from a clean checkout: SIGNOFF PASS and own checks pass,52.4,0,13.7,0,0,9940,57411,first_full_pass.rst
eco_threshold,b5e3fb1,ECO on the routed base: whole signoff PASS (29 added 10 removed 0 moved),52.4,0,13.7,0,0,9943,57430,eco.rst
ci_time,9d6c021,.ci/run from a clean clone: function checks on 8 cores beside the layout checks (337 s; 662 s before),,,,,,,,ci_time.rst
mutant_proof,10d2c0c,make mutant_proof: go_next reset mutant equal to the original (12304 of 12304 pairs; one-cycle reset differs),,,,,,,,mutant_proof.rst
mutant_proof_eco,7df726d,make mutant_proof_eco on the ECO RTL (12309 of 12309 pairs),,,,,,,,mutant_proof.rst
release_record,7df726d,release run: make signoff --record from a clean clone: SIGNOFF PASS base and ECO and own checks pass,52.4,0,13.7,0,0,9940,57411,release.rst
release_base,7df726d,release run: signoff --release base: SIGNOFF PASS,52.4,0,13.7,0,0,9940,57411,release.rst
release_eco,7df726d,release run: signoff --release ECO: SIGNOFF PASS (29 added 10 removed 0 moved),52.4,0,13.7,0,0,9943,57430,release.rst
grade950_place,e802a3d,950 MHz grade: placement repair (ideal clocks),53.8,0,,,,,,grade_950.rst
grade950_groute,e802a3d,950 MHz grade: global route (3 tracks over on 3 gcell edges; detailed route left 0 violations),31.6,0,15.0,3,0,,,grade_950.rst
grade950_slack,e802a3d,950 MHz grade: signoff slack and electrical,49.7,0,13.0,,0,9840,56166,grade_950.rst
grade950_signoff,e802a3d,950 MHz grade: whole signoff: every check passes but record (no row yet),49.7,0,13.0,,0,9840,56166,grade_950.rst
release11_attempt1,fed1236,release run: make signoff --record from a clean clone: base and ECO PASS; 950 MHz grade FAIL (frozen slack rebuilt: laid out with the 850 MHz settings),-32.9,,11.1,,0,,,release.rst
release11_record,f820304,release run: make signoff --record from a clean clone: SIGNOFF PASS base ECO and 950 MHz grade and own checks pass (figures of the grade),49.7,0,13.0,,0,9840,56166,release.rst
release11_base,f820304,release run: signoff --release base: SIGNOFF PASS,52.4,0,13.7,,0,9940,57411,release.rst
release11_eco,f820304,release run: signoff --release ECO: SIGNOFF PASS (29 added 10 removed 0 moved),52.4,0,13.7,,0,9943,57430,release.rst
release11_950,f820304,release run: signoff --release 950 MHz grade: SIGNOFF PASS,49.7,0,13.0,,0,9840,56166,release.rst
rel12_a,dd0f74d with the flow uncommitted,spares and chains along the tree and hold cells: base hold at FF short (SRAM address pin); grade one slew over limit,49.1,0,10.0,,0,,,release12.rst
rel12_b,dd0f74d with the flow uncommitted,design repair behind hold repair and a hold stage on the routes in func: base shift hold 13.2; grade select half +34.8,61.8,0,13.2,,0,,,release12.rst
rel12_c,dd0f74d with the flow uncommitted,hold stage in func and shift; grade setup repair aiming 25 and 15 ps: grade scan_in hold 11.9 at sign-off,61.8,0,14.7,,0,,,release12.rst
rel12_d,619a888,inputs held to 19 ps in the hold stage: whole base sign-off fails equiv on two spare flops behind the axi_clk gate,61.8,0,14.7,,0,,56806,release12.rst
rel12_e,8d76c40 without its margin change,every spare flop on the core clock: base setup 1.1 ps under its bar,46.3,0,14.3,,0,,,release12.rst
rel12_f,8d76c40,setup repair aiming 25 and 15 ps in both grades: whole sign-off PASS base; grade all but rebuilt and record,51.4,0,14.2,,0,9834.7,56806,release12.rst
rel12_g,47ac253,ECO flops join the chain on their own clock leaf: ECO slack electrical and frozen pass,51.4,0,14.2,,0,,56826,release12.rst
release12_record,99739e2,release run: make signoff --record from a clean clone (continued by name after the ECO proof ran out of budget): SIGNOFF PASS base ECO and grade and own checks pass (figures of the base),51.4,0,14.2,,0,9834.7,56806,release.rst
release12_base,99739e2,release run: signoff --release base: SIGNOFF PASS,51.4,0,14.2,,0,9834.7,56806,release.rst
release12_eco,99739e2,release run: signoff --release ECO: SIGNOFF PASS (29 added 9 removed 0 moved),51.4,0,14.2,,0,9837.7,56826,release.rst
release12_950,99739e2,release run: signoff --release 950 MHz grade: SIGNOFF PASS,50.1,0,14.6,,0,9604.7,54709,release.rst
m8_eco_trial,7ba4c3f,derivative ECO sign-off with the derivative's bench unchanged: layout timing and frozen pass; bench and power fail (the bench writes CTRL[19:16]),60.7,0,11.8,,0,10556.8,78898,eco_m8.rst
m8_eco_record,5fe3433,derivative ECO sign-off --record with its own bench: SIGNOFF PASS (34 added 10 removed 0 moved),60.7,0,11.8,,0,10556.8,78898,eco_m8.rst
m8r2_a,ead3390 with the flow uncommitted,derivative revision 2 layout a: driver beside the clock pin and SRAM taps; setup repair on failing ends and recovery at 40 ps: +33.2 ps on the global routes and +9.4 ps routed (ours); signoff slack +28.9 ps,28.9,0,14.6,0,0,,,m8.rst
m8r2_d,ead3390 with the flow uncommitted,derivative revision 2 layout d: repair at 35 ps and recovery at 50 ps (routed +20.2 ps ours),20.2,0,15.0,0,0,,,m8.rst
m8r2_e,ead3390 with the flow uncommitted,derivative revision 2 layout e: no wider spacing on the tree's upper nets: spread 35.6 ps (ours); dropped,23.4,0,15.0,0,0,,,m8.rst
m8r2_g,ead3390 with the flow uncommitted,derivative revision 2 layout g: repair at 45 ps and recovery at 55 ps; signoff slack +49.0 ps; loop halves -32.8 and -36.0 ps of skew (ours),49.0,0,14.2,0,0,,,m8.rst
m8r2_h,ead3390 with the flow uncommitted,derivative revision 2 layout h: BUFx16f and BUFx24 in the tree: loop halves -43.7 and -20.4 ps (ours); dropped,27.3,0,15.0,0,0,,,m8.rst
m8r2_i,2b4e92b,derivative revision 2 layout i: shared buffer for the loop's clock gates; signoff --record: SIGNOFF PASS (skew 21.9 ps; SLVT 6.9%),44.7,0,14.2,0,0,10512.2,78863,m8.rst
release16_base,ec65ed6,release run second clone: signoff --release base: SIGNOFF PASS,51.4,0,14.2,,0,9834.7,56806,release.rst
release16_eco,ec65ed6,release run second clone: signoff --release ECO: SIGNOFF PASS,51.4,0,14.2,,0,9837.7,56826,release.rst
release16_950,ec65ed6,release run second clone: signoff --release 950 MHz grade: SIGNOFF PASS,50.1,0,14.6,,0,9604.7,54709,release.rst
mend_fix_copy,b2b4edd with the flow uncommitted,850 MHz mend in metal alone with every changed end's cone copied: address multiplexers on far spares (ours),-600.7,,15.0,0,0,,,skip_mend.rst
mend_fix,10aaa59,850 MHz mend in metal alone with nets driven anew: 34 spare gates (ours),47.7,0,15.0,0,0,,,skip_mend.rst
mend_fix_signoff,10aaa59,850 MHz mend: signoff --record: SIGNOFF FAIL (equiv undecided; frozen M1 tool row not yet pending),51.4,0,14.2,,0,,56806,skip_mend.rst
mend_950_fix,10aaa59,950 MHz mend in metal alone: 36 spare gates; layer XOR fails on V6 and M7 (ours),40.8,0,15.0,0,0,,,skip_mend.rst
mend_m8_fix,10aaa59,derivative mend in metal alone: 36 spare gates (ours),25.1,0,15.0,0,0,,,skip_mend.rst
mend_metal_onepass,b2b4edd with the flow uncommitted,850 MHz LOWREL_LEVEL and mend in one metal pass (ours),-63.7,-135.1,15.0,0,0,,,skip_mend.rst
mend_950_metal_onepass,b2b4edd with the flow uncommitted,950 MHz LOWREL_LEVEL and mend in one metal pass (ours),-151.9,-297.5,15.0,0,0,,,skip_mend.rst
mend_metal_on_lowrel,f3de93e with the flow uncommitted,850 MHz mend on release 1.3's layout (ours),-2211.9,-27625.1,15.0,0,0,,,skip_mend.rst
mend_950_metal_on_lowrel,f3de93e with the flow uncommitted,950 MHz mend on release 1.3's layout (ours),-2985.9,-79438.7,15.0,0,0,,,skip_mend.rst
mend_metal,6397fbb,850 MHz LOWREL_LEVEL on the mended layout: 52 spare gates and 2 flops (ours),47.8,0,15.0,0,0,,,skip_mend.rst
mend_metal_signoff,6397fbb,850 MHz LOWREL_LEVEL on the mended layout: signoff --record: SIGNOFF FAIL (design: 13 bench runs; equiv),50.9,0,14.2,,0,,56806,skip_mend.rst
mend_950_metal,6397fbb,950 MHz LOWREL_LEVEL on the mended layout (ours; signoff slack -533 ps),-978.8,-15355.4,15.0,0,0,,,skip_mend.rst
mend_eco,bd374eb,850 MHz threshold ECO with the mend: 64 added 41 removed (ours),47.7,0,15.0,,0,,,skip_mend.rst
mend_m8_eco,bd374eb,derivative threshold ECO with the mend: 61 added 38 removed (ours),25.4,0,15.0,,0,,,skip_mend.rst
mend_eco_signoff,bd374eb,850 MHz threshold ECO with the mend: signoff --record: SIGNOFF FAIL (equiv: 91 survivor-select registers undecided),50.8,0,14.2,,0,,56829,skip_mend.rst
mend_m8_eco_signoff1,bd374eb,derivative threshold ECO with the mend: signoff --record: SIGNOFF FAIL (coverage build timed out at 60 min beside another sign-off; all else passed),45.0,0,14.0,,0,,78886,skip_mend.rst
mend_m8_eco_signoff2,bd374eb,derivative threshold ECO with the mend: signoff --record killed by the memory limit beside two mutant proofs (no verdict),,,,,,,,skip_mend.rst
mend_m8_eco_signoff3,bd374eb,derivative threshold ECO with the mend: signoff --record alone: SIGNOFF PASS (30 passed) and every own check,45.0,0,14.0,,0,,78886,skip_mend.rst
mend_950_fix_top,a335004 (working tree),950 MHz mend with the router's top layer at M6: kept M7 jogs routed anew; metal_xor fails (V6 M7) in both grades,,,,,0,,,skip_mend.rst
mend_950_fix_block,a335004 (working tree),950 MHz mend with V6..M9 blocked but for holes at kept shapes: 21466 router violations,,,,,21466,,,skip_mend.rst
mend_950_fix_tiles,44c928b,950 MHz mend with V6 blocked in tiles over the reach: 0 violations; metal_xor passes (M2-M6 V1-V5) (ours),40.8,0,15.0,,0,,,skip_mend.rst
mend_950_metal_tiles,44c928b,950 MHz LOWREL_LEVEL on the tiled mend: router leaves 52 violations,,,,,52,,,skip_mend.rst
mend_fix_signoff2,70c3c9d,850 MHz mend with the sign-off netlist: signoff --record: SIGNOFF OPEN (M1 tool row),51.4,0,14.2,,0,,,skip_mend.rst
mend_metal_signoff2,70c3c9d,850 MHz LOWREL_LEVEL on the mend with the sign-off netlist: signoff --record: SIGNOFF OPEN (M1 tool row),50.9,0,14.2,,0,,,skip_mend.rst
mend_950_fix_signoff,70c3c9d,950 MHz mend with the sign-off netlist: signoff --record: SIGNOFF OPEN (M1 tool row),49.8,0,14.6,,0,,,skip_mend.rst
mend_eco_signoff2,70c3c9d,850 MHz threshold ECO with the mend and the sign-off netlist: signoff --record: SIGNOFF PASS (30 passed),50.8,0,14.2,,0,,,skip_mend.rst
mend_m8_fix_signoff,0759871,derivative mend with the sign-off netlist: signoff --record alone: SIGNOFF OPEN (M1 tool row),44.7,0,14.2,,0,,,skip_mend.rst
mend_950_metal_names,4369114 (working tree),950 MHz LOWREL_LEVEL on the mend with new nets named apart: nearest spares (ours),-22.2,-22.9,15.0,,0,,,skip_mend.rst
mend_950_metal_chain,4369114 (working tree),950 MHz LOWREL_LEVEL: spare choice refined on a chain estimate in microns (ours),-38.3,-38.3,15.0,,0,,,skip_mend.rst
mend_950_metal_timed,4369114,950 MHz LOWREL_LEVEL: spare choice refined with the start's timing (ours); signoff equiv fails on g_counter[2].value[0],27.5,0,15.0,,0,,,skip_mend.rst
mend_950_metal_noredrive,3601b36,950 MHz LOWREL_LEVEL without redrives (ours); signoff equiv passes; metal_xor fails (V6 M7),28.0,0,15.0,,0,,,skip_mend.rst
mend_950_metal_holes,f35b660,950 MHz LOWREL_LEVEL with V6 holes round standing cuts (ours); metal_xor passes; signoff electrical fails (7 pins over slew at SS),28.0,0,15.0,,0,,,skip_mend.rst
mend_950_metal_slew,fbfb9ab,950 MHz LOWREL_LEVEL with spare-driven nets held to 60 um (ours); 0 pins over the limits; metal_xor passes,24.1,0,15.0,,0,,,skip_mend.rst
mend_950_metal_signoff,c9e4080,950 MHz LOWREL_LEVEL: signoff --record: SIGNOFF OPEN (M1 tool row),48.5,0,14.6,,0,,,skip_mend.rst
