run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
lane-place-1,scpa_lane,place,2b2f9ae,180.1,0.0,40.1,,,1774.8,13108,first lane placement with scan; scratch SDC
lane-place-3,scpa_lane,place,70e1ebc,165.6,0.0,-127.4,,,1775.7,13116,project SDC; hold before the clock tree
top-place-1,scpa_top,place,0b6269c,-47.8,-416.2,-210.7,,,3194.2,25978,three-stage interpolator
top-place-2,scpa_top,place,2d9a305,-113.5,-3407.9,-341.8,,,3143.8,25423,four-stage interpolator; default repair
top-place-3,scpa_top,place,2d9a305,-50.0,-376.9,-366.0,,,2766.6,19021,placement repair and port buffers
top-place-4,scpa_top,place,2d9a305,-30.6,-297.1,-366.0,,,2775.6,19155,repair settled; layout picture
top-route-1,scpa_top,global route,2d9a305,-78.4,-5396.3,-368.9,2775,,,,M6 holds 2675 of the overflow
top-route-place2,scpa_top,global route,2d9a305,,,,1256448,,3143.8,25423,database of top-place-2; 2 overflow iterations; cell words climbed to port buffers in the band
top-route-place3,scpa_top,global route,2d9a305,-77.0,-6138.2,-369.0,2254,,2766.6,19021,database of top-place-3; port buffers off the lane pins
lane-place-4,scpa_lane,place,1115a5e,196.3,0.0,-127.3,,,1798.0,13084,rebuild on the current RTL; 13294 cells at synthesis
top-place-5,scpa_top,place,1115a5e,-25.8,-169.5,-334.2,,,2775.8,19186,rebuild on lane-place-4
top-route-2,scpa_top,global route,1115a5e,-62.6,-5469.3,-337.1,2688,,2775.8,19186,M6 holds 2579 of the overflow
lane-cts-3,scpa_lane,clock tree,4086df6,,,,,,,,x1 clock root gates; cell-word registers 45 ps early at the root (schedule stopped)
lane-cts-5,scpa_lane,clock tree,4086df6,-0.2,,-26.9,,,,,FIFO write +200 ps; hold not repaired on the write pointer
lane-cts-6,scpa_lane,clock tree,4086df6,-0.4,,9.9,,,,,FIFO write +100 ps; seg pipeline 316.9 ps and cell words 253.4 ps
lane-route-6,scpa_lane,global route,4086df6,-10.9,-646.8,,0,,,,cell-word outputs short with a 480 ps output delay; stopped
top-cts-trial-1,scpa_top,clock tree,4086df6,,,,,,,,placed lane views; top registers 495.1 ps mean; one gate per bus stage
top-cts-trial-3,scpa_top,clock tree,4c557e4,,,,,,,,gates by lane; top registers 391.5 ps
top-cts-trial-5,scpa_top,clock tree,b0313cb,-160.1,,,,,,,gates by sample; top registers 377.4 ps; hold repair stopped at 4185 buffers (RSZ-0060)
top-final-2,scpa_top,clock tree,b0313cb,-299.6,-10918.6,9.9,,,,,lanes shift on the core_clk trunk; cell words timed from the lane scan_clk pin; stopped
top-final-5,scpa_top,clock tree,274f749,,,,,,,,lane shift clocks gated on test_mode; tree stage stopped on a domain error in the mean clock arrival
top-final-6,scpa_top,clock tree,47fe594,-134.3,-6192.7,9.9,,,,,top registers 383.6 ps; schedule delay buffers on the seg_clk port nets cost the cell words 83 ps; stopped
lane-final-3,scpa_lane,gds,b0313cb,33.2,0.0,0.9,0,0,2023.2,15243,scan ports buffered; routed clean; signoff figures from signoff-lane-5
signoff-lane-5,scpa_lane,signoff,47fe594,33.2,0.0,0.9,0,0,2023.2,15243,SIGNOFF PASS in both modes
top-final-8,scpa_top,clock tree,b19f82c,-134.0,-6192.7,10.0,,,,19066,top registers 385.6 ps; lane core_clk pins 301.2 ps; SRAM pins 306.7 ps
top-final-9,scpa_top,global route,f8c6ecc,,,,,,,,ten rip-up rounds with congestion allowed; not finished when the build stopped
top-place-route-4,scpa_top,global route,ad08ff7,-73.2,,,1218,,3115.7,23697,ABC delay script; 10.8 um band under the SRAMs; placement setup -2.4 ps
top-place-route-5,scpa_top,global route,ad08ff7,-49.2,,-31.5,0,,3121.2,23720,ABC delay script; 13.5 um band under the SRAMs; placement setup -3.2 ps; hold before repair
lane-final-4,scpa_lane,gds,ad08ff7,,,,0,,2023.2,15243,rebuild of lane-final-3 from the same inputs; stage keys unchanged
signoff-lane-6,scpa_lane,signoff,ad08ff7,33.2,0.0,0.9,0,0,2023.2,15243,SIGNOFF PASS in both modes on lane-final-4
top-final-10,scpa_top,detailed route,108c114,1.4,,10.0,0,0,,23720,13.5 um band; tree: top registers 393.2 ps; detailed route clean in 9 rounds but stopped on unrouted zero-length joins
top-cts-trial-6,scpa_top,clock tree,108c114,0.2,,-81.8,,,,,x4 gates and BUFx24 trunks of four pins a leaf; top registers 406.5 ps; hold repair stopped
top-cts-trial-7,scpa_top,clock tree,108c114,0.8,,10.0,,,,,ring source registers on the ring trunk; top ring registers 220.1 ps; lane ring pins 226.6 ps
top-cts-trial-8,scpa_top,clock tree,108c114,0.2,,10.0,,,,,as trial 7 with x4 gates; top registers 369.6 ps; schedule delayed the ring tree to 338.7 ps
top-cts-trial-9,scpa_top,clock tree,108c114,1.3,,10.0,,,,,as trial 8 with the lane ring pin offset at +30 ps; ring 199.6 and 227.2 ps; 985 hold buffers
top-final-11,scpa_top,final,dc237c5,2.6,,10.0,0,0,,,routed clean (199857 um at global route); final report stopped on ODB-0420 at the join wires and then PSM-0069 at seven floating SRAM grids
top-final-12,scpa_top,gds,0169671,-10.0,-12.5,4.7,0,0,3399.1,25611,first routed top with GDS; figures from signoff-top-1; top region 39.3%
signoff-top-1,scpa_top,signoff,e07a3d6,-10.0,-12.5,-64.7,0,,3399.1,25611,every check but drc; open: parasitics slack clocks electrical ir lvs; hold figure is shift-mode output hold
signoff-top-2,scpa_top,signoff,0169671,,,,,,,,lvs only after the lane cells of the GDS were redrawn from the lane's GDS: pass
signoff-top-3,scpa_top,signoff,0169671,,,,,13909,,,drc only on 92 of 459 windows: V6.S.1-2-3 in the rail-to-M7 via stacks that stock blocks never break; 102086 markers in 17 rules that stock blocks break too
top-final-13,scpa_top,gds,d665b2b,11.8,0.0,3.3,0,0,3409.2,25685,80 nm rail-to-M7 via pitch and 20 ps setup margin at global route; figures from signoff-top-4
signoff-top-4,scpa_top,signoff,d665b2b,11.8,0.0,-63.2,0,,3409.2,25685,every check but drc; open: parasitics slack clocks electrical ir; hold figure is shift-mode output hold
signoff-top-5,scpa_top,signoff,d665b2b,,,,,0,,,drc only on 92 of 459 windows: no rule beyond those that stock blocks break
lane_g,scpa_lane,gds,793f85c,,,,,,2011.7,,lane core by the measured 12% growth: 230 rows; die 61.56 x 63.18 um (3889.4 um2); 53.6% utilized; previous RTL
top_t1,scpa_top,global route,1aea0af,-46.4,-589.1,19.7,0,,,,trial on lane_g: lanes 0.576 um up for stubs; band 20.25 um; cells under the SRAMs; then clock tree trials V0 to V4
top_t2,scpa_top,global route,1aea0af,-54.4,-1647.3,19.2,0,,,,trial on lane_g: rows cut under the SRAMs; band 15.39 um; die 501.12 x 79.146 um; a first run with blockages stopped on DPL-0033 at 88 taps
lane_g-cts-slvt,scpa_lane,clock tree,f1c6930,,,,,,,,SLVT clock cells: FIFO write 170.6; pipeline 279.9; ring 178.1 ps (LVT 194.4; 313.5; 205.4)
top_t3,scpa_top,route,60b9fa6,,,,0,74,,,trial on lane_g through routing: schedule chased the ring tree to 470 ps; 74 M3 spacing errors and shorts at the rail-to-M7 via stacks with M7 at 5.4 um; detailed routing killed at 48 GB
lane-final-5,scpa_lane,signoff,10249e3,-16.0,-81.6,-25.2,0,0,1963.1,14716,new FIFO read side and SLVT trees; die 3839.5 um2; 52.96%; Gray pointer over its 100 ps bound by 16 ps; 3 shift holds on it; 25 pins 12 ps over slew at FF; exceptions check miscounted a continued line
lane-final-6,scpa_lane,gds,da94075,7.5,0.0,7.1,0,0,1966.3,,built by make signoff from a clean checkout; die 61.56 x 62.37 um (3839.5 um2); 53.05% utilized; SLVT clock cells; Gray pointer bound 130 ps
top-final-14,scpa_top,route,da94075,,,,0,31,,,built by make signoff from a clean checkout on lane-final-6; detailed routing stuck at 31 M3 shorts and spacing errors against the rail-to-M7 via stacks at 33 GB and was stopped
signoff-lane-7,scpa_lane,signoff,5289f1b,7.5,0.0,7.1,0,0,1966.3,,SIGNOFF PASS on lane-final-6 with the shift-mode exception at the synchronizers' data pins; IR 0.36%; 5.98 mW
top-final-15,scpa_top,gds,0c84730,-0.35,-0.35,0.8,0,0,3409.8,25698,on lane-final-6; rail-to-M7 stacks of two cuts a level; detailed routing clean after 4 iterations (5916 > 547 > 306 > 21 > 0); die 501.12 x 78.876 um (39526.3 um2)
signoff-top-6,scpa_top,signoff,7339b9a,-0.35,-0.35,-0.96,0,0,3409.8,25698,every check with drc on 82 of 408 windows; parasitics drc lvs routing goals pass; open: slack (setup -0.35 ps and shift output hold -0.96 ps at FF on one endpoint each) clocks electrical ir
top-final-16,scpa_top,gds,a3b6505,22.6,0.0,-3.7,0,0,3433.5,,on lane-final-6; late balancing buffers taken out; slew margin 20%; M7 over the SRAMs; timing groups of sign-off: IR 2.00%/2.14%; 12 clock pins at 94.9 ps at TT; hold -3.7 ps on 1 endpoint; latest top register 349.5 ps; lane ring register 356.9 ps
top-final-16a,scpa_top,gds,a3b6505,19.8,0.0,2.3,0,0,,,trial on the working tree after a3b6505; clock gates clustered within 50 um and registers within 40 um; IR 1.99%/1.88%; 33 clock pins at 94.6 ps at TT; 8 pins at 347 ps slew; flat ring output hold -22.3/-29.8 ps
top-final-16b,scpa_top,gds,a3b6505,2.1,0.0,2.7,0,0,,,trial on the working tree after a3b6505; far registers on leaf buffers of their own (lanes' trunks split too: lane ring registers 415.6 ps); slew margin 35% at global route; IR VSS 2.96% at a row end; clock and data slew clean
top-eco-1,scpa_top,eco,a3b6505,,,,,166,,,scripted ECO on top-final-15 (63 buffers added and 16 cells resized); rerouting 5916 nets stalled at 166 violations and was stopped; ECO withdrawn
top-final-17,scpa_top,gds,baba73a,11.0,0.0,3.0,0,0,3453.8,26109,lanes' trunks kept; ring outputs held 120 ps for flat timing; 13 M7 pairs at row ends; IR 1.77%/1.69%; clock and data slew clean; latest top register 331.7 ps; core skew 55.6 ps; lane ring register 354.0 ps; flat timing passes
lane-final-7,scpa_lane,gds,baba73a,7.5,0.0,7.1,0,0,1966.3,14747,built by make signoff from a clean checkout; netlist and DEF equal to lane-final-6
top-final-18,scpa_top,gds,baba73a,11.0,0.0,3.0,0,0,3453.8,26109,built by make signoff from a clean checkout on lane-final-7; netlist and DEF equal to top-final-17; detailed routing clean after 5 rounds
signoff-lane-8,scpa_lane,signoff,baba73a,7.5,0.0,7.1,0,0,1966.3,,SIGNOFF PASS in the make signoff run from a clean checkout
signoff-top-7,scpa_top,signoff,baba73a,11.0,0.0,3.0,0,0,3453.8,26109,SIGNOFF OPEN in the same run: every check passes but the port-buffer item (tool: row); IR 1.77%/1.69%; DRC clean on 82 of 408 windows; 79.6 min for the whole make signoff
top-final-18a,scpa_top,gds,00232b0,1.3,0.0,3.0,0,0,,,trial on the working tree after 00232b0; ring trunk's top buffer beside the root mux: mux 61.9 ps (was 72.3); lanes 0-3 ring pins 174-184 ps but the east leg grew to 146 um and lanes 4-7 reached 216.3 ps as before; schedule check not run
top-final-18b,scpa_top,gds,00232b0,10.4,0.0,4.4,0,0,,,trial on the working tree after 00232b0; ring root mux moved beside the trunk's top buffer at the lanes' mean; mux 52.6 ps; lane ring pins 170-202 ps; lane ring registers mean 320.9 latest 340.1 ps; top ring 181.1 ps; core skew 69.6 ps; check_clock_schedule and flat timing pass
lane-final-8,scpa_lane,gds,b9e7fc2,7.5,0.0,7.1,0,0,1966.3,14747,release 1.0: built by make signoff from a clean checkout; netlist and DEF equal to lane-final-7
top-final-19,scpa_top,gds,b9e7fc2,10.4,0.0,4.4,0,0,3452.6,26092,release 1.0: built by make signoff from a clean checkout on lane-final-8; netlist and DEF equal to top-final-18b; ring mux beside its trunk; lane ring registers at most 340.1 ps; every project check passes
signoff-lane-9,scpa_lane,signoff,b9e7fc2,7.5,0.0,7.1,0,0,1966.3,,release 1.0: SIGNOFF PASS
signoff-top-8,scpa_top,signoff,b9e7fc2,10.4,0.0,4.4,0,0,3452.6,26092,release 1.0: SIGNOFF OPEN on the port-buffer item alone (tool: row); IR 1.77%/1.69%; clock-pin slew 41.6 ps at TT; DRC clean on 82 of 408 windows; 86.1 min for the whole make signoff
signoff-top-9,scpa_top,signoff,b9e7fc2,10.4,0.0,4.4,0,0,3452.6,26092,sign-off of top-final-19 run again with --record to write runs/signoff.csv; same figures as signoff-top-8; SIGNOFF OPEN on the port-buffer item alone; 12.4 min
top-eco-0,scpa_top,eco route,293ae63,,,,,294,,,clip report ECO on the routed release top: 294 cells; only the 368 changed nets routed again; router stopped with 43 shorts and 7 end-of-line faults on new nets and cells (and 244 clock-rule spacing faults between untouched shapes that the start alone shows); failed
top-eco-1,scpa_top,eco gds,293ae63,-47.8,,5.2,,0,3481.2,,changed nets and 1443 nets over new cells routed again: 0 router faults on them; 3 hold buffers; sign-off setup -47.8 ps at SS on 27 mapper paths loaded by the copied cone; failed
top-eco-2,scpa_top,eco gds,10917d1,-46.2,,-12.3,,0,,,56 tap buffers on the start registers' nets; mapper paths recovered; the clip flag on a leaf 87 ps earlier than its data's (setup -46.2 ps) and the pending register on another leaf (hold -12.3 ps at FF); failed
top-eco-3,scpa_top,eco gds,8ce55d6,3.7,0.0,5.9,,0,3485.2,26441,release 1.1: new registers clocked from the leaf of a register that launches them; 352 cells added (2 hold buffers) and 3 removed; 1891 nets routed again with 0 router faults on them; built by make eco after make signoff in a clean checkout
signoff-top-eco-3,scpa_top,signoff,8ce55d6,3.7,0.0,5.9,0,0,3485.2,26441,release 1.1 top-eco-3: layout timing logic and deck groups: frozen and slack pass; open only on the port-buffer item (tool: row); equivalence with the patched netlist passes
signoff-lane-eco-1,scpa_lane,signoff,aa0e2c1,7.5,0.0,7.1,0,0,1966.3,,release lane signed off again in the patched copy for sign-off's levels check: SIGNOFF PASS with the release figures; 17.3 min
signoff-top-eco-6,scpa_top,signoff,4bc167a,3.7,0.0,5.9,0,0,3485.2,26441,release 1.1: make eco after make signoff in a clean checkout: SIGNOFF OPEN on the port-buffer item alone (29 passed); levels goals and record pass; power 89.80 mW
scan-trunk-1,scpa_top,cts,a60bbb7,,,,,,,,scan_clk trunk variants on a copy of top-final-19's placement: four lane pins a buffer reached the lane pins at 136-151 ps at SS (estimate on M5); two pins a buffer 165-167 ps; one pin a buffer 188-190 ps
scan-trunk-lane-1,scpa_lane,cts,a60bbb7,,,,,,,,AO22 clock muxes on a copy of lane-final-8's placement: scan_clk within -1 to +11 ps of the functional clocks at the lane's registers (estimate at SS); release gate +47 to +61 ps
lane-r12-1,scpa_lane,signoff,cf810a4,,,,,,,,first lane with spares and AO22 muxes: sign-off failed grid and ir (spare supply pins open since global_connect skips do-not-touch cells) and electrical (scan_clk port met three muxes); fixed in bafb2e2
scan-trunk-lane-2,scpa_lane,cts,bafb2e2,,,,,,,,lane with one BUFx16f between the scan_clk port and its muxes: scan_clk 9.0 to 21.1 ps after the functional clocks (estimate at SS)
lane-final-9,scpa_lane,gds,bafb2e2,3.5,0.0,3.9,0,0,1991.6,15005,release 1.2 first build from a clean checkout: AO22 clock muxes and scan_clk port buffer; 16 spare groups; utilization 53.73%
signoff-lane-10,scpa_lane,signoff,bafb2e2,3.5,0.0,3.9,0,0,1991.6,15005,SIGNOFF PASS (27 passed); scan_clk insertion at the lane 193.6/253.9/190.8 ps (core/seg/ring)
top-final-20,scpa_top,gds,bafb2e2,-10.7,-28.4,-3.9,0,0,3488.3,26489,release 1.2 first build: clip report folded and scanned; scan_clk trunk to the lanes (137.1-159.0 ps at SS); 28 spare groups; core_clk tree tail to 386.6 ps and nine ring source registers at 291 ps
signoff-top-9,scpa_top,signoff,bafb2e2,-10.7,-28.4,-3.9,0,0,3488.3,26489,SIGNOFF FAIL on slack (setup SS func and hold FF) and record; electrical open on the tool: row; 89.65 mW; IR 1.77%
top-cts-oldroots,scpa_top,cts,bafb2e2,,,,,,,,top-final-20 placement with release 1.0's AND2/AO21 muxes: core_clk latest 362.5 ps (estimate) as with AO22
top-cts-nospare,scpa_top,cts,bafb2e2,,,,,,,,top-final-20 netlist without spares (floorplan and placement again): core_clk latest 363.4 ps (estimate)
top-cts-v5,scpa_top,cts,bafb2e2,,,,,,,,no far-register leaf buffers: core_clk latest 347.6 ps but 22 clock pins over 60 ps of slew at SS
top-cts-mid16t,scpa_top,cts,7ecfb13,,,,,,,,far-register buffers halfway and BUFx16f with balancing buffers trimmed from 45 ps early: core_clk mean 293.7 and latest 338.7 ps (estimate); worst clock-pin slew 61.9 ps at SS
signoff-lane-11,scpa_lane,signoff,7ecfb13,3.5,0.0,3.9,0,0,1991.6,15005,the lane of lane-final-9 signed off again in the second make signoff: SIGNOFF PASS
top-final-21,scpa_top,gds,7ecfb13,2.1,0.0,1.7,0,0,3483.2,26384,second release 1.2 build from top-final-20's placement: far-register buffers halfway; balancing trim from 45 ps; ring source BUFx16f; trunk route guides on M6; core_clk latest 340.2 ps; lane ring registers 356.2 ps; ring source registers about 300 ps
signoff-top-10,scpa_top,signoff,7ecfb13,2.1,0.0,1.7,0,0,3483.2,26384,SIGNOFF FAIL on clocks (clock-pin slew 87.9 ps at TT on 6 pins of the ring source leaf) and record (exception counts; recorded again); slack 36 of 36; 89.67 mW; IR 1.77%
top-cts-22a,scpa_top,cts,10c9bbb,,,,,,,,ring trunk with its own root mux; ring source registers through a repeater and a buffer; lane ring pins 175.5 ps mean before a delay cell took them to 205.1 ps (estimate on top-final-21's placement)
top-cts-22b,scpa_top,cts,10c9bbb,,,,,,,,source group +45 ps and lane ring pins -15 ps in the tree schedule: no delay cell; lane ring pins 162.2 to 186.0 ps; top ring registers 190.0 ps; sources 234.1 ps (estimate)
top-cts-22c,scpa_top,cts,10c9bbb,,,,,,,,first shift delay cell under the scan_clk port: core registers 312.9 ps in shift mode; lane scan_clk pins 135.8 to 154.2 ps; four ring delay cells (estimate)
top-cts-22d,scpa_top,cts,10c9bbb,,,,,,,,shift delay counted without the ring mux's scan_clk input: three ring delay cells (estimate)
top-final-22,scpa_top,gds,10c9bbb,1.1,0.0,4.1,0,0,3479.2,26330,third release 1.2 build from a new clean checkout: ring tree closed (lane ring registers 334.5 ps; skew 39.2 ps); core_clk latest 354.3 ps at swap.gate_slot[0].held_frac_y
signoff-top-11,scpa_top,signoff,10c9bbb,1.1,0.0,4.1,0,0,3479.2,26330,SIGNOFF FAIL on clocks only for the scpa_top:clocks row that nothing failed under; clock-pin slew passed; port-buffer item 5704 ports
top-cts-23a,scpa_top,cts,d01574d,,,,,,,,top placed with its port buffers kept: one swap register 160 um from its gate's others at 377.2 ps (estimate)
top-cts-23b,scpa_top,cts,77cad9c,,,,,,,,late small branches moved up to three buffers up: latest top register 324.0 ps; worst clock-pin slew 58.1 ps at SS (estimate)
top-final-23,scpa_top,gds,77cad9c,-0.7,-1.1,5.5,0,0,3448.8,,fourth release 1.2 build: latest top register 324.8 ps on the flow's SPEF; ring sources 237.1 ps
signoff-top-12,scpa_top,signoff,77cad9c,-0.7,-1.1,5.5,0,0,3448.8,,SIGNOFF FAIL on slack (setup -0.66 ps at SS on two mapper lane-word endpoints) and clocks (clock-pin slew 71.6 ps at TT on 3 far registers); scan_en slew 374 ps at SS under the tool: row's whole-check key
top-cts-23c,scpa_top,cts,77cad9c,,,,,,,,far clusters behind a repeater: worst clock-pin slew 41.4 ps at SS; latest top register 332.7 ps (estimate); needs a schedule-script change that the lane reads
top-cts-23d,scpa_top,cts,829cc7a,,,,,,,,far clusters with their buffer at the cluster centre: worst clock-pin slew 41.4 ps at SS; latest top register 336.0 ps; 27 branch moves (estimate)
signoff-lane-12,scpa_lane,signoff,829cc7a,3.5,0.0,3.9,0,0,1991.6,15005,signoff --record on lane-final-9: SIGNOFF PASS; lane figures of runs/signoff.csv written again
top-cts-24,scpa_top,cts,829cc7a,0.0,,10.0,,,,,tree stage of the fifth build: 24 far groups (5 at their centre); 15 branch moves; latest top register 328.0 ps and worst clock-pin slew 41.8 ps at SS (estimate)
top-final-24,scpa_top,gds,829cc7a,7.2,0.0,3.1,0,0,3460.4,26239,fifth release 1.2 build: top port buffers kept; latest top register 336.9 ps; ring tree closed; core_clk skew beyond schedule 82.4 ps (miss); handoff passes
signoff-top-13,scpa_top,signoff,829cc7a,7.2,0.0,3.1,0,0,3460.4,26239,SIGNOFF OPEN on the tool: port-buffer row alone (5697 ports at lane pins); 28 checks pass; 89.67 mW; IR 1.77%
signoff-top-14,scpa_top,signoff,829cc7a,7.2,0.0,3.1,0,0,3460.4,26239,signoff --record on top-final-24: SIGNOFF OPEN on the tool: port-buffer row alone; top figures of runs/signoff.csv written again
top-cts-25a,scpa_top,cts,b344121,,,,,,,,tree-stage trial on top-final-24's placement: one delay cell ahead of interp.sample_slot[0]'s y_sum gate; earliest top register 249.9 -> 265.2 ps and latest 328.0 ps (estimate)
top-final-25,scpa_top,gds,b344121,-10.1,-16.6,3.1,0,0,3465.8,26314,sixth release 1.2 build: core_clk skew beyond schedule 69.8 ps (pass); setup miss at two mapper lane-word registers after a new route
signoff-top-15,scpa_top,signoff,b344121,-10.1,-16.6,3.1,0,0,3465.8,26314,SIGNOFF FAIL on slack (func SS -10.1 ps; 2 endpoints); electrical open on the tool: row; 27 checks pass
top-final-26,scpa_top,gds,1b6f164,,,,0,0,3465.8,26314,final stage redone with the setup ECO in the final report's session: 26 SLVT swaps; one M2 stub missing from the GDS after OpenRCX reordered the wires
signoff-top-16,scpa_top,signoff,1b6f164,,,,0,0,3465.8,26314,stopped after its first checks: slack passes at every corner; lvs fails gds/wires on one M2 shape
top-final-27,scpa_top,gds,856e8c6,19.7,0.0,4.4,0,0,3465.8,26314,release 1.2: setup ECO in a session of its own (26 SLVT swaps); every project check of make signoff passes
signoff-top-17,scpa_top,signoff,856e8c6,19.7,0.0,4.4,0,0,3465.8,26314,release 1.2 sign-off: SIGNOFF OPEN on the tool: port-buffer row alone; 28 checks pass; 89.71 mW; IR 1.77%
signoff-top-18,scpa_top,signoff,856e8c6,19.7,0.0,4.4,0,0,3465.8,26314,signoff --record on top-final-27: SIGNOFF OPEN on the tool: port-buffer row alone; top figures of runs/signoff.csv written again
signoff-lane-13,scpa_lane,signoff,856e8c6,3.5,0.0,3.9,0,0,1991.6,15005,signoff --record on lane-final-9 in the release 1.2 build: SIGNOFF PASS; lane figures of runs/signoff.csv written again (unchanged)
lane13a,scpa_lane,cts,,,,,,,,,tree-stage trial on lane-final-9's placement: every clock gate ICGx4 SLVT; seg_clk gates lifted and lone buffers below them out; cell-word offset -35 ps; seg_clk latest 224.4 ps estimated (265.1 before)
lane13b,scpa_lane,cts,,,,,,,,,as lane13a with the cell-word offset 0: seg_clk latest 211.1 ps estimated; mask_receive gate over eight BUFx24 slowed its branch 13 ps
lane13c,scpa_lane,cts,,,,,,,,,as lane13b keeping a lone buffer of more than four loads: seg_clk latest 209.0 ps estimated; core_clk 23 ps earlier with every gate swapped
lane13d,scpa_lane,cts,6288cfb,2.5,,10.0,,,,,as lane13c with only the five seg_clk gates swapped: seg_clk latest 209.0 ps estimated; core_clk and ring_clk as in release 1.2; 929 hold buffers
top13-ring0,scpa_top,cts,,,,,,,,,tree-stage trial on top-final-27's placement without the ring shift cell: ring mux wire on the scan_clk port net; core registers with scan_clk 358.5 ps estimated
top13-r1,scpa_top,cts,6288cfb,,,,,,,,one ring shift cell under the port: core registers with scan_clk 346.7 ps and top ring registers 300.8 ps estimated
top13-r2,scpa_top,cts,fa8e9d0,,,,,,,,lone buffers below 34 core_clk gates out: latest top register 319.5 ps and with scan_clk 338.2 ps estimated
top13-r3,scpa_top,cts,,,,,,,,,as top13-r2 with the core_clk mux between the ports and the scan trunk's top buffer under the port: core 334.5 ps with scan_clk but lane pins 6 ps later; dropped
top13-r4,scpa_top,cts,,,,,,,,,as top13-r2 with the core_clk mux moved between the ports: mux left where the placer put it; no change; dropped
lane-final-10,scpa_lane,gds,2b1c40f,,,,0,0,1966.0,14675,first build of release 1.3: seg_clk gates lifted; seg_clk pipeline 171.9 ps and cell words 178.8 ps (lane alone)
signoff-lane-14,scpa_lane,signoff,2b1c40f,3.6,0.0,5.7,0,0,1966.0,14675,SIGNOFF PASS on lane-final-10
top-final-28,scpa_top,gds,2b1c40f,15.1,,5.6,0,0,,,first build of release 1.3; SRAM clock pins 176.1 ps against 220 +/- 25 ps (flow SPEF); sign-off stopped once top-final-29 had passed it
lane-final-11,scpa_lane,gds,fa8e9d0,,,,0,0,1966.0,14675,second build of release 1.3; same lane as lane-final-10
signoff-lane-15,scpa_lane,signoff,fa8e9d0,3.6,0.0,5.7,0,0,1966.0,14675,SIGNOFF PASS on lane-final-11
top-final-29,scpa_top,gds,fa8e9d0,15.8,0.0,2.1,0,0,3455.5,26241,second build of release 1.3: every scan_clk tree under 350 ps (335.8/327.5/319.3 ps); SRAM clock pins 174.1 ps miss their target
signoff-top-19,scpa_top,signoff,fa8e9d0,15.8,0.0,2.1,0,0,3455.5,26241,SIGNOFF OPEN on the tool: port-buffer row alone; 28 checks pass
lane-final-12,scpa_lane,gds,d2ea748,,,,0,0,1966.0,14675,third build of release 1.3; same lane
signoff-lane-16,scpa_lane,signoff,d2ea748,3.6,0.0,5.7,0,0,1966.0,14675,SIGNOFF PASS on lane-final-12
signoff-lane-17,scpa_lane,signoff,d2ea748,3.6,0.0,5.7,0,0,1966.0,14675,signoff --record on lane-final-12; its runs/signoff.csv was not kept
top-final-30,scpa_top,gds,d2ea748,15.3,0.0,2.8,0,0,3456.1,26271,third build of release 1.3: SRAM clock pins 207.0 ps; every project check passes; scan_clk trees 335.4/325.4/317.2 ps
signoff-top-20,scpa_top,signoff,d2ea748,15.3,0.0,2.8,0,0,3456.1,26271,SIGNOFF FAIL: electrical capacitance on one AOI21x1 driving a mapper lane-word net (23.34 fF against 23.04 fF) beside the tool: row
lane-final-13,scpa_lane,gds,30a3488,,,,0,0,1966.0,14675,release 1.3: same netlist as lane-final-10 to -12; seg_clk pipeline 171.9 ps and cell words 178.8 ps alone; scan_clk 199.7 ps on the seg_clk tree alone
signoff-lane-18,scpa_lane,signoff,30a3488,3.6,0.0,5.7,0,0,1966.0,14675,release 1.3 lane sign-off: SIGNOFF PASS
signoff-lane-19,scpa_lane,signoff,30a3488,3.6,0.0,5.7,0,0,1966.0,14675,signoff --record on lane-final-13: SIGNOFF PASS; lane figures of runs/signoff.csv written again
top-final-31,scpa_top,gds,30a3488,15.3,0.0,2.8,0,0,3456.1,26271,release 1.3: same DEF and netlist as top-final-30; every project check passes; scan_clk trees 335.4/325.4/317.2 ps; 44 SLVT swaps by the setup ECO
signoff-top-21,scpa_top,signoff,30a3488,15.3,0.0,2.8,0,0,3456.1,26271,release 1.3 top sign-off: SIGNOFF FAIL on the tool: port-buffer row and one capacitance pin (_42901_/Y 23.34 fF against 23.04 fF)
signoff-top-22,scpa_top,signoff,30a3488,15.3,0.0,2.8,0,0,3456.1,26271,signoff --record on top-final-31 with the capacitance miss listed: SIGNOFF OPEN on the two listed rows; top figures of runs/signoff.csv written again
top-drive-1,scpa_top,route,,,,,,,,,drive ECO trial on top-final-31's route: five BUFx4f beside the drivers of five nets within 10% of a limit; 103 nets rerouted; router stopped on DRT-1231 at an untouched pin in its third pass
top-drive-2,scpa_top,route,,,,,,174,,,as top-drive-1 with two router passes: 16 violations on rerouted nets; 156 of the 158 others spacing at clock wires with the trees' double spacing
top-drive-3,scpa_top,route,,,,,,,,,as top-drive-1 with every net keeping its guides: the same DRT-1231 in the third pass
top-drive-4,scpa_top,route,,15.2,0.0,1.2,,0,,,as top-drive-1 with the untouched nets' non-default rules held for the router: 0 violations; no pin left inside the margins; setup ECO +6.8 to +15.2 ps
top-drive-5,scpa_top,route,,,,,,0,,,as top-drive-4 with every net keeping its guides: 0 violations
top-drive-6,scpa_top,route,1bf64c5,,,,,0,,,as top-drive-4 with the routing in scripts/eco_route.tcl: 0 violations
signoff-top-23,scpa_top,signoff,1bf64c5,15.2,0.0,1.9,0,0,3456.7,,sign-off of top-drive-4's final stage in a scratch checkout with release 1.3's lane: electrical OPEN on the tool: row alone; routing DRC LVS slack pass; levels and record fail for the missing lane run
lane-final-14,scpa_lane,gds,1bf64c5,,,,0,0,1966.0,14675,release 1.3 build: netlist DEF and timing views byte for byte as lane-final-13
signoff-lane-20,scpa_lane,signoff,1bf64c5,3.6,0.0,5.7,0,0,1966.0,14675,release 1.3 lane sign-off: SIGNOFF PASS
top-final-32,scpa_top,gds,1bf64c5,15.2,0.0,1.9,0,0,3456.7,26276,release 1.3 build: placement tree and route byte for byte as top-final-31; drive ECO buffered five nets (103 rerouted; 0 router violations); 44 SLVT swaps; every project check passes; scan_clk trees 336.4/325.3/317.1 ps
signoff-top-24,scpa_top,signoff,1bf64c5,15.2,0.0,1.9,0,0,3456.7,26276,release 1.3 top sign-off: SIGNOFF OPEN on the tool: port-buffer row alone (5697 ports; tried again)
signoff-lane-21,scpa_lane,signoff,1bf64c5,3.6,0.0,5.7,0,0,1966.0,14675,signoff --record on lane-final-14: SIGNOFF PASS; lane figures of runs/signoff.csv written again
signoff-top-25,scpa_top,signoff,1bf64c5,15.2,0.0,1.9,0,0,3456.7,26276,signoff --record on top-final-32: SIGNOFF OPEN on the tool: port-buffer row alone; top figures of runs/signoff.csv written again
top-eco-4,scpa_top,eco gds,,15.3,0.0,1.9,,0,3456.7,26276,release 1.4 trial on top-final-32 in a scratch checkout: 15 spares rewired and 35 nets routed on M2 to M5 with 0 router violations; frozen failed on one clock net whose segment rules the router's session dropped (TAPER on M6)
signoff-top-eco-7,scpa_top,signoff,,15.3,0.0,1.9,0,,3456.7,26276,sign-off of top-eco-4 without the function group: equiv and rtl pass; slack passes; frozen fails on layer M6 (1 change); power and IR could not run on the release 1.3 bench
top-eco-5,scpa_top,eco gds,8a8e7f8,15.3,0.0,1.9,,0,3456.7,26276,as top-eco-4 with untouched rule-bearing wires copied to a child block and put back where only the rules went (1 wire); clear NAND2 moved to r1c5
signoff-top-eco-8,scpa_top,signoff,5d09fa8,15.3,0.0,1.9,0,,3456.7,26276,logic timing and layout groups of top-eco-5: frozen passes 16 of 16; electrical open on the tool: row alone
lane-final-15,scpa_lane,gds,d01cce0,,,,0,0,1966.0,14675,release 1.4 build (make signoff from a clean checkout): database netlist LEF and Liberty byte for byte as lane-final-14; GDS equal but for its dates
top-final-33,scpa_top,gds,d01cce0,15.2,0.0,1.9,0,0,3456.7,26276,release 1.4 build: database DEF and netlist byte for byte as top-final-32; every project check passes; 5267 s for make signoff
signoff-lane-22,scpa_lane,signoff,d01cce0,3.6,0.0,5.7,0,0,1966.0,14675,release 1.4 build lane sign-off: SIGNOFF PASS
signoff-top-26,scpa_top,signoff,d01cce0,15.2,0.0,1.9,0,0,3456.7,26276,release 1.4 build top sign-off of top-final-33: SIGNOFF OPEN on the tool: port-buffer row alone (5697 ports)
top-eco-6,scpa_top,eco gds,1c95ebc,15.3,0.0,1.9,,0,3456.7,26276,release 1.4: make eco on top-final-33: 15 spares (14 gates and one flop) and 35 nets on M2 to M5; 0 cells added removed moved or resized; every project check passes; 1937 s
signoff-lane-eco-2,scpa_lane,signoff,1c95ebc,3.6,0.0,5.7,0,0,1966.0,14675,release lane signed off again in the patched copy for the levels check: SIGNOFF PASS
signoff-top-eco-9,scpa_top,signoff,1c95ebc,15.3,0.0,1.9,0,0,3456.7,26276,release 1.4 ECO sign-off: SIGNOFF OPEN on the tool: port-buffer row and the record row (release 1.1's figures); frozen equiv rtl faults mutants coverage pass; 88.93 mW; IR 1.77%
signoff-top-eco-10,scpa_top,signoff,76b178c,15.3,0.0,1.9,0,0,3456.7,26276,signoff --record of the ECO configuration on top-eco-6 in the patched copy: SIGNOFF OPEN on the tool: port-buffer row alone; runs/signoff.csv's scpa_top_eco rows (release 1.1's) written again; same figures as signoff-top-eco-9; 1497 s
r14-at-1g2,scpa_top,flat timing,ce4513d,-42.3,-1715.3,1.9,,,3456.7,26276,release 1.4's routed top-final-33 and lane-final-15 timed flat in sta with their extracted parasitics and the 1.2 GHz constraints: 131 endpoints miss setup at SS in five classes (path_classes.py)
lane-1g2-1,scpa_lane,abstract,b50ebaa,6.4,0.0,5.9,0,0,1965.3,14692,1.2 GHz trial of the folded source (SPEED_GRADE=1g2) to the lane's views; setup and hold from signoff-lane-1g2-t1; SLVT 20.38%; 17 pins over the slew limit at FF on one net
top-1g2-grt-1,scpa_top,global route,b50ebaa,20.1,0.0,10.0,0,,3469.8,26391,1.2 GHz trial through the top's global route (make top-grt) in 1861 s with the lane; the flow's repair figures; make top-grt-report read -0.8 ps setup and -18.7 ps hold at FF with the core_clk trunks off their M6 guides
top-1g2-final-1,scpa_top,final,dde1299,11.8,0.0,-0.7,,0,3469.8,26391,routed 1.2 GHz trial; setup ECO 195 SLVT swaps; hold miss at one input port at FF; FIFO window upper edge 15.4 ps at SS; scan_clk 367.3 ps on the ring_clk tree; SLVT 25.58%
signoff-lane-1g2-t1,scpa_lane,signoff,0e1e35f,6.4,0.0,5.9,,,1965.3,14692,signoff run signoff/scpa_lane_1g2.toml --only timing on lane-1g2-1: SIGNOFF FAIL on electrical (slew at FF on 17 pins by up to 3.8 ps)
signoff-lane-1g2-ir1,scpa_lane,signoff,27eacf6,,,,,,1965.3,14692,signoff run signoff/scpa_lane_1g2.toml --only power and ir on lane-1g2-1: 6.24 mW in the workload at 833.3 ps; IR drop 0.41%
signoff-top-1g2-t1,scpa_top,signoff,dde1299,11.8,0.0,-0.7,,,3469.8,26391,signoff run signoff/scpa_top_1g2.toml --only timing on top-1g2-final-1: SIGNOFF FAIL on slack (hold at FF at s_axis_tdata[16] by 0.7 ps) and on the port-buffer item (5697 ports; the tool: row)
signoff-top-t-trial,scpa_top,signoff,dde1299,69.3,0.0,-0.7,,,3469.8,26391,signoff run signoff/scpa_top.toml --only timing on top-1g2-final-1: the 1.2 GHz layout at 892.857 ps; the same hold miss at FF
signoff-top-1g2-ir1,scpa_top,signoff,27eacf6,,,,,,3469.8,26391,signoff run signoff/scpa_top_1g2.toml --only power and ir on top-1g2-final-1: 44.03 mW with the lanes and SRAMs estimated from their views (5.16 mW in the top's own cells against release 1.4's 4.80); IR drop 1.83% at an SRAM
lane-final-16,scpa_lane,final,cf27100,,,,,,,,first release 1.5 lane with lane bus input delays 470/-30 ps; stopped after sign-off's sdc check failed the locked early budget (-0.03 against at most -0.05 ns)
lane-final-17,scpa_lane,final,780ae2d,7.6,0.0,4.0,,0,1963.3,14643,release 1.5 lane with 470/-50 ps on the lane bus
signoff-lane-24,scpa_lane,signoff,780ae2d,7.6,0.0,4.0,,0,1963.3,14643,make signoff: SIGNOFF PASS; IR 0.43%; 5.83 mW
top-final-34,scpa_top,final,780ae2d,18.6,0.0,7.2,0,0,,26280,release 1.5 top with the CTRL order mend; detailed route 73 min; check_clock_schedule misses the lane FIFO write group (340.6 against 380 ps)
signoff-top-27,scpa_top,signoff,780ae2d,18.6,0.0,7.2,0,0,,26280,make signoff: SIGNOFF FAIL on clock-pin slew at TT (60.194 ps at one pin) and OPEN on the port-buffer tool row; IR 1.78%; 88.56 mW
top-final-35,scpa_top,final,830996f,15.6,0.0,2.6,0,0,,26202,release 1.5 top rebuilt from its tree stage: lane core_clk pins aimed 75 ps before the top registers and far-register leaf buffers within 40 um of their registers; detailed route 60.8 min
signoff-lane-25,scpa_lane,signoff,830996f,7.6,0.0,4.0,,0,1963.3,14643,make signoff-lane beside top-final-35: SIGNOFF PASS; IR 0.43%; 5.83 mW
signoff-top-28,scpa_top,signoff,830996f,,,,,,,26202,stopped after its clocks item failed on the two slew rows of signoff/pending with nothing left under them
signoff-top-29,scpa_top,signoff,fa59dee,15.6,0.0,2.6,0,0,,26202,make -o signoff-lane signoff: SIGNOFF OPEN on the port-buffer tool row alone; clock-pin slew 39.98 ps at TT; IR 1.77%; 88.55 mW; every check of the project's own passed (lane FIFO write group 377.3 ps; FIFO window 25.2 ps)
signoff-lane-26,scpa_lane,signoff,6eb6d48,7.6,0.0,4.0,,0,1963.3,14643,signoff run on lane-final-17 with lane_* input budget 470 ps: SIGNOFF PASS; IR 0.43%; 5.83 mW
