run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
bp_partition_synth_lanes4_a,bp_partition,synth,3f94fc6,-0.609,-41.265,,,,540857,30682,LANES=4; synthesis estimate with ideal clocks before repair
bp_partition_synth_lanes2_a,bp_partition,synth,3f94fc6,-0.874,-48.492,,,,435419,21842,LANES=2; synthesis estimate with ideal clocks before repair
bp_partition_place_lanes4_free,bp_partition,place,3f94fc6,0.152,0.000,-0.692,0.100,,674558,36238,SRAM capture flops unconstrained; up to 772 um from their pins
bp_partition_place_lanes4_strip,bp_partition,place,3f94fc6,0.129,0.000,-0.678,0.095,,676352,,one capture strip per SRAM; up to 592 um from their pins
bp_partition_place_lanes4_segments,bp_partition,place,3f94fc6,0.327,0.000,-0.665,0.096,,675851,36257,capture strips cut into segments of eight pins; up to 131 um
bp_partition_place_lanes2_a,bp_partition,place,3f94fc6,-0.585,-2.404,-0.665,0.096,,563395,27582,LANES=2; lane to accumulator write crosses the macro column
bp_partition_synth_lanes4,bp_partition,synth,4736dde,-0.770,-47.514,,,,546766,31146,LANES=4; synthesis estimate with ideal clocks before repair
bp_partition_synth_lanes2,bp_partition,synth,4736dde,-0.553,-18.065,,,,441128,22307,LANES=2; synthesis estimate with ideal clocks before repair
bp_partition_place_lanes4,bp_partition,place,4736dde,0.322,0.000,-0.671,0.087,,684196,37023,flow 8e758af; hold is at SRAM inputs with ideal clocks; utilization 77.2%
bp_partition_place_lanes2,bp_partition,place,4736dde,0.314,0.000,-0.669,0.096,,569471,27759,LANES=2 trial; utilization 79.5%
nokomis_fbp_synth,nokomis_fbp,synth,c697ed0,-1.533,,,,,620156,42506,top's own cells with partitions and SRAMs as boxes; netlist timing with ideal clocks before repair; outline 3423.36 x 2033.64 um = 6.962 mm2
nokomis_fbp_place_1,nokomis_fbp,place,8198996,-0.976,-22.765,,,,,,flow de0c38e; early partition view 1111.68 um wide; no repair; SRAM capture flops free
nokomis_fbp_place_2,nokomis_fbp,place,8198996,-1.118,-27.290,,,,,,capture flops in one strip at each SRAM's pin edge; no repair
nokomis_fbp_place_3,nokomis_fbp,place,8198996,0.040,0.000,-0.516,,,,,setup repair after detailed placement
nokomis_fbp_place_4,nokomis_fbp,place,8198996,-0.005,-0.006,-0.519,,,,,east channels closed to cells; HPWL 3.64 m against 3.91 m with them open
nokomis_fbp_place_5,nokomis_fbp,place,1e71ff8,-0.044,-0.044,-0.645,,,747282,,partition view 1559.52 um wide (LANES=4); die 7.647 mm2 over the 7 mm2 limit
nokomis_fbp_place_6,nokomis_fbp,place,1e71ff8,-0.016,-0.016,-0.513,,,748748,48723,port buffers sg13g2_buf_4; die 7.647 mm2
nokomis_fbp_place_7,nokomis_fbp,place,c697ed0,-0.084,-0.346,-0.546,,,749777,48930,LANES=2 partition view 1389.60 um wide; die 6.962 mm2
nokomis_fbp_place,nokomis_fbp,place,c697ed0,0.300,0.000,-0.542,,,753399,49059,flow 59216cc; capture strips in segments of eight bits; spine utilization 65.2%; ideal clocks; hold not repaired
nokomis_fbp_synth_csa,nokomis_fbp,synth,e494283,-1.403,,,,,574659,40620,FIR products in carry-save form and output slots; geometry shift now the worst synthesis end; FIR flops 2671 to 1685
nokomis_fbp_place_csa,nokomis_fbp,place,e494283,0.279,0.000,-0.548,,,681305,45917,flow 59216cc; FIR worst end +0.385 ns at 20 levels; -1.625 ns before repair; spine utilization 62.6%; ideal clocks; hold not repaired
nokomis_fbp_synth_fold,nokomis_fbp,synth,b3abaac,-1.859,,,,,577245,41054,carry-select fold; FIR products now the worst synthesis end
nokomis_fbp_place_fold,nokomis_fbp,place,b3abaac,0.344,0.000,-0.523,,,684205,46271,flow 59216cc; carry-select fold; FIR worst end +0.570 ns; -1.093 ns before repair; spine utilization 62.9%; ideal clocks; hold not repaired
bp_partition_grt_pairs01,bp_partition,grt,c697ed0,,,,0.100,,,,accumulators 0 and 1 paired; 614 nets leave the projection band through 316 tracks; global route failed
bp_partition_route_pairs02,bp_partition,route,c697ed0,0.144,0.000,0.041,0.022,0,594151,29488,flow 2554180 with the tap at a fixed 0.9 ns; WNS slow and hold fast with extraction; hold cells 0.80% of cell area
bp_partition_route_8dcc02f,bp_partition,route,8dcc02f,,,,0.025,1958,,,detailed route gave up at the projection band's east end; extraction refused the shorts
nokomis_fbp_grt_open,nokomis_fbp,grt,8dcc02f,,,,0.089,,,,flow 15f0a55; logic spread into the west channels; 23148 gcell edges short of tracks; global route failed
nokomis_fbp_cts,nokomis_fbp,cts,8dcc02f,0.330,0.000,0.102,,,,,flow 6b850a8; views of the routed partition of c697ed0; both corners in one session; hold cells 0.30% of cell area
nokomis_fbp_grt,nokomis_fbp,grt,8dcc02f,0.061,0.000,0.100,0.036,,,,flow 6b850a8; soft blockages over the west channels; no gcell edge over its real capacity
nokomis_fbp_route,nokomis_fbp,route,8dcc02f,0.111,0.000,0.102,0.036,0,710071,48464,flow 4be9558; WNS slow and hold fast with extraction; clk insertion 3.070 ns; skew 1.348 ns and 0.243 ns without the partitions' own spread; hold cells 0.34%
bp_partition_signoff_8dcc02f,bp_partition,signoff,8dcc02f,-0.148,-0.332,0.045,0.025,625,594190,,whole sign-off in func and shift; FAIL; drc counts the kit deck's markers and the router's checker finds 1199 shorts; flow f557f7f
nokomis_fbp_route_8dcc02f_a,nokomis_fbp,route,8dcc02f,-0.172,-1.119,0.077,0.045,0,707785,,flow 60c823a; views of the routed partition of 8dcc02f from global route estimates; balance delayed both sides (partition pins 1.571 ns); setup -0.660 ns at global route
nokomis_fbp_route_8dcc02f,nokomis_fbp,route,8dcc02f,-0.146,-0.200,0.081,0.045,0,707086,48089,flow 630d4f7; balance delays one side; setup repaired with 0.3 ns margin after the tree; read mux and one FIR product miss; clk skew 1.030 ns and 0.238 ns without the partitions' own spread; hold cells 0.35%
nokomis_fbp_signoff_layout,nokomis_fbp,signoff,8dcc02f,-0.536,-4.661,0.088,,0,707090,,sign-off placement macros grid routing antenna slack only; APB read multiplexer misses; flow 630d4f7
bp_partition_signoff_function,bp_partition,signoff,8dcc02f,,,,,,,,bench mutants gatesim power ir of the routed partition after the footprint assertion moved to the top's nets: all pass; mutants 29 of 30 and 20 of 20; power 31.6 mW; drop 0.062%
bp_partition_grt_band70,bp_partition,grt,8dcc02f,,,,0.096,,,,bands 40/70/40 um; the taller band filled with window logic; gcell congestion total 8617 against 3968 at 50/50/50; 5.9% of the die over capacity
bp_partition_grt_keepout50,bp_partition,grt,8dcc02f,,,,0.089,,,,bands 50/50/50 um with the projection band kept free of logic between its capture strips; congestion total 3049; 1.4% of the die over capacity; detailed route stopped at 2001 violations after six rounds
bp_partition_route_keepout62,bp_partition,route,8dcc02f,-0.519,-8.841,0.027,0.097,0,596558,,bands 44/62/44 um with the keepout; no router violation; six hold delay cells on acc_2 B_DIN paths from the global-route hold repair cost 0.52 ns of setup; RMW paths -0.44 ns; skew 0.607 ns
bp_partition_route_keepout58,bp_partition,route,8dcc02f,0.000,0.000,0.099,0.101,0,598395,,bands 46/58/46 um with the keepout and the SRAM tap delay rule; no router violation; skew 0.295 ns; hold cells 0.99%
bp_partition_route_margin,bp_partition,route,8dcc02f,0.019,0.000,0.094,0.101,0,595666,,flow 5d2f3a2: bands 46/58/46 um with the keepout and setup repaired with 0.3 ns in hand; no router violation; WNS slow and hold fast with extraction; skew 0.343 ns; hold cells 0.91%
bp_partition_route_skipgrt,bp_partition,route,8dcc02f,0.354,0.000,-0.101,0.097,0,598197,,bands 44/62/44 um with no repair at global route; hold misses by 0.101 ns at the fast corner and skew 0.702 ns after two SRAM tap delays
bp_partition_route_firstcopy,bp_partition,route,aaf1da0,-0.254,,-0.190,,0,,,RTL with the per-lane write-first flag and the NW.b1 row on flow 5d2f3a2 at 8 threads: trunk tap inside the macro column routed 4.9 mm and put the accumulator SRAM clocks 0.54 ns after the banks; skew 0.738 ns; hold cells 1.62%
bp_partition_route_trunkeast,bp_partition,route,aaf1da0,-0.660,,0.069,,0,,,trunk tap east of the macro column at 8 threads: skew 0.351 ns slow and 0.229 ns fast; global-route hold repair on an estimate of 1.05 ns for one register-tree leaf buffer (0.15 ns extracted) put 2.4 ns of delay cells on the footprint inputs
bp_partition_route_skipgrt2,bp_partition,route,aaf1da0,0.251,,-0.084,,0,,,no timing repair at global route at 7 threads: skew 0.349 ns; hold misses at the accumulators' write data by 0.084 ns at the fast corner
bp_partition_route_hold02,bp_partition,route,aaf1da0,0.118,,-0.030,,0,,,no repair at global route and hold margin 0.2 ns at 7 threads (the committed flow): flow's extracted report; skew 0.371 ns slow and 0.246 ns fast; sign-off slack on this layout: setup -0.152 ns at 13 endpoints and hold -0.092 ns at 26 footprint inputs at the fast corner; routing passes
nokomis_fbp_signoff_layout_aaf1da0,nokomis_fbp,signoff,aaf1da0,-0.441,-4.176,0.095,,0,720610,,sign-off placement macros grid routing antenna slack of the top built by make ci at 4 threads: routing and antenna pass; setup misses at 29 endpoints from u_partition_ne/drain_valid to u_stream_output.stage_data; die 3385.92 x 2033.64 um; global route up to 145% at the spine's middle
bp_partition_signoff_layout_aaf1da0,bp_partition,signoff,aaf1da0,-0.152,-0.926,-0.092,,0,631260,,sign-off placement macros grid routing antenna slack of the partition built by make ci at 4 threads (same layout as the 7-thread run): routing and antenna pass; hold misses on 26 footprint inputs at the fast corner
bp_partition_route_scanhold,bp_partition,route,aaf1da0,0.271,0.000,-0.008,,0,601679,,flow 25b73b9 before its ECO stage at 4 threads: hold after the tree in two passes (functional paths 0.2 ns with the scan data pins left out; scan links 0.05 ns); 1037 endpoints within the margin against 5676 with one margin; 850 hold cells (1.74%); skew 0.318 ns slow; flow's extracted report
bp_partition_eco,bp_partition,eco,aaf1da0,0.409,0.000,0.095,,0,602716,,flow 25b73b9 at 4 threads: ECO on extracted wires with 0.35 ns setup and 0.05 ns hold in hand (scan links 0.05 ns) adds 152 hold cells; 1002 hold cells (1.93%); flow's extracted report; sign-off slack setup +0.319 ns and hold +0.076 ns (fast); whole sign-off passes every check but the pending rows that nothing failed under
nokomis_fbp_eco,nokomis_fbp,eco,aaf1da0,0.376,0.000,0.101,,0,732593,,flow 25b73b9 at 4 threads with the 1.0 ns transition target: before the ECO +0.194 ns; flow's extracted report; sign-off slack setup +0.118 ns and hold +0.087 ns; electrical routing antenna grid placement macros clocks pass; skew across the domain 0.481 ns slow (figures); 197 hold cells (0.34%)
nokomis_fbp_eco_limit1_sdc,nokomis_fbp,eco,aaf1da0,0.376,0.000,0.101,,0,732593,,the same layout with set_max_transition 1.0 in the signed-off constraints: sign-off electrical fails 47 pins at the slow corner (worst 1.476 ns on a pixel-station wire that the flow's extraction reads at 0.46 ns; signoff's wire resistance on that net is 4465 ohm against the flow's 1070); the target moved into the flow's own constraints
nokomis_fbp_eco_nolimit,nokomis_fbp,eco,aaf1da0,-0.046,-0.046,0.101,,0,713433,,flow with the ECO and no transition target: the drain multiplexer's a22oi_1 and nand3_1 drive 570 um and 240 um at 1.85 and 1.31 ns transitions; the ECO's setup repair moved -0.053 to -0.046 ns only
nokomis_fbp_sramgap,nokomis_fbp,eco,aaf1da0,0.370,0.000,0.104,,0,736360,,commit b100f9a at 4 threads (make ci): six sites between the geometry SRAMs; flow's extracted report after the ECO; sign-off setup +0.093 ns and hold +0.105 ns; electrical fails on one SRAM input transition at the fast corner (0.396 ns against 0.38) and the port buffer of s_axis_tvalid; skew across the domain 0.547 ns slow; 234 hold cells (0.31%)
bp_partition_eco_viares_holdpad,bp_partition,eco,aaf1da0,0.361,0.000,0.058,,0,604166,,flow 044ac7c before c0316d1 at 4 threads: ECO on extractions with the technology LEF's 20 ohm a cut; before the repair setup +0.261 and hold -0.051 ns; the default hold repair pads ends that meet the margin too and adds 218 + 117 hold buffers; 1185 hold cells (2.15%); flow's extracted report
bp_partition_eco_viares,bp_partition,eco,aaf1da0,0.423,0.000,0.052,,0,601855,,flow c0316d1 at 4 threads: the same with -hold_missed_only: 12 + 5 hold buffers; 867 hold cells (1.77%); flow's extracted report; sign-off setup and hold in runs/bp_partition_signoff.rst
nokomis_fbp_portkeep,nokomis_fbp,eco,aaf1da0,0.371,0.000,0.111,,0,736792,,flow c0316d1 with port buffers kept to the end and the first scan enable tree: the ECO leaves 277 pins at or over limits with scan_en free (a scan enable leaf net of 2.8 mm at 2.38 ns; 128 SRAM read-data pins over their capacitance limit); 471 hold cells (0.86%)
nokomis_fbp_scantree_count,nokomis_fbp,eco,aaf1da0,0.425,0.000,0.111,,0,741950,,scan enable tree built again after the placement with the ports, split by count: a reset synchronizer's scan enable leaf at 2.11 ns; 465 hold cells (0.62%)
nokomis_fbp_scantree_span,nokomis_fbp,eco,aaf1da0,0.467,0.000,0.123,,0,736853,,split at the middle within 300 um: scan enable slews met; port buffers kept to the end leave scan_out[9] at 1.21 ns and irq at 1.17 ns, test_mode's single buffer 1.12 ns; 308 hold cells (0.54%)
nokomis_fbp_final,nokomis_fbp,eco,aaf1da0,0.450,0.000,0.092,,0,735607,,flow e75e1d4 at 4 threads: port buffers kept through the global placement only, test_mode on its own tree; 128 pins at limits in the ECO (the SRAM read-data capacitance); 207 hold cells (0.32%); flow's extracted report; sign-off setup +0.236 ns and hold +0.095 ns, electrical passes
bp_partition_inpins_all,bp_partition,cts,aaf1da0,-0.287,,0.051,,,,,trial of the hook of 4c4a711 (not committed) that moved the output buffers to their pins too: drain_data[22] misses setup after the tree; global route's first overflow 45896 tracks against 11149; stopped in global route
bp_partition_inpins,bp_partition,eco,aaf1da0,0.575,0.000,0.026,,0,606639,,flow 4c4a711 at 4 threads: input buffers at their pins; after the tree +0.569 ns and 826 hold cells; ECO adds 2 hold buffers; 830 hold cells (1.69%); flow's extracted report; sign-off setup +0.550 and hold +0.059 ns in runs/bp_partition_signoff.rst
nokomis_fbp_inpins,nokomis_fbp,eco,aaf1da0,0.444,0.000,0.102,,0,738577,,flow 4c4a711 at 4 threads on the views of the partition with its input buffers at its pins: before the ECO +0.149/+0.102 ns; ECO resizes 17 cells and adds 821 buffers; 128 pins at limits in the ECO (SRAM read-data capacitance); 268 hold cells (0.38%); flow's extracted report; sign-off setup +0.278 ns and hold +0.094 ns
bp_partition_fill,bp_partition,eco,aaf1da0,0.543,0.000,0.027,,0,606639,,"flow 1b8aa1b at 4 threads: the layout of bp_partition_inpins with metal fill on Metal1 to TopMetal1 (DEF equal but for its FILLS); the flow's extraction counts the fill (+0.575/+0.026 ns without it); sign-off's figures unchanged (setup +0.550, hold +0.059 ns) in runs/bp_partition_signoff.rst"
nokomis_fbp_fill,nokomis_fbp,eco,aaf1da0,0.390,0.000,0.110,,0,723526,,"flow 1b8aa1b at 4 threads on the views of the filled partition, with the top's own metal fill: before the ECO +0.257/+0.109 ns; ECO buffers 8 nets for slew and resizes 5 cells; 128 pins at limits in the ECO (SRAM read-data capacitance); 225 hold cells (0.39%); flow's extracted report; sign-off setup +0.245 ns and hold +0.099 ns, density M2.j open at 33.37% in runs/nokomis_fbp_signoff.rst"
bp_partition_budget,bp_partition,eco,aaf1da0,0.381,0.000,0.042,,0,603382,,"constraints of c9247b4 at 4 threads (build 2 of runs/port_budget.rst): 888 hold cells (1.62%); flow's extracted report; sign-off timing setup +0.288 and hold +0.045 ns"
nokomis_fbp_budget,nokomis_fbp,eco,aaf1da0,0.291,0.000,0.089,,0,731650,,"at 4 threads on the views of bp_partition_budget (build 2 of runs/port_budget.rst): 272 hold cells (0.48%); flow's extracted report; no sign-off run"
bp_partition_budget2,bp_partition,eco,aaf1da0,0.398,0.000,0.042,,0,598313,,"constraints of 1267ed7 at 4 threads (build 3 of runs/port_budget.rst): 819 hold cells (1.45%); flow's extracted report; sign-off timing setup +0.432 and hold +0.043 ns"
nokomis_fbp_budget2,nokomis_fbp,eco,aaf1da0,0.381,0.000,0.105,,0,735883,,"at 4 threads on the views of bp_partition_budget2 (build 3 of runs/port_budget.rst): 223 hold cells (0.28%); flow's extracted report; flat timing passes at both corners; no sign-off run"
bp_partition_signoff_mutants,bp_partition,signoff,aaf1da0,,,,,,,,"bench coverage mutants on the bench with the apb_reset run's segment at the APB release (-j 4, 2 minutes): mutants 29 of 30 and 20 of 20; survivor 4 proved to change no output of the control and window by make mutant-proofs (54 s)"
nokomis_fbp_signoff_mutants,nokomis_fbp,signoff,aaf1da0,,,,,,,,"bench coverage mutants on the same bench (-j 4, 6 minutes): mutants 29 of 30 (28 before) and 19 of 20; survivor 18 caught by apb_reset; survivors 20 and 97 open, their proofs with the lanes undecided within 600 s"
nokomis_fbp_grt_straps,nokomis_fbp,grt,1b8aa1b,,,,11850,,,,"routability attempt 1 (runs/nokomis_fbp_routability.rst): TopMetal1 straps of the spine at 75.6 um a net; overflow 11737 before; not kept"
nokomis_fbp_grt_pixel,nokomis_fbp,grt,1b8aa1b,,,,5405,,,,"routability attempt 2: as attempt 1 with the pixel bus held to TopMetal1 from the floorplan; detailed route clean after 48 iterations but the ECO's rounds left hundreds of TopMetal1 spacing markers; not kept"
nokomis_fbp_grt_reserve,nokomis_fbp,grt,1b8aa1b,,,,4621,,,,"routability attempt 3: global route alone with Metal2 kept at 30% for pin access beside the geometry SRAMs and 50% elsewhere; an estimate, no wire changes; not kept"
nokomis_fbp_grt_turned,nokomis_fbp,grt,1b8aa1b,,,,17593,,,,"partitions turned (north MX and R180, south R0 and MY) on top of attempt 1's straps; worse; not kept"
bp_partition_margins,bp_partition,eco,f1b6e1b,0.346,0.000,0.070,,0,599345,,"ECO margins 0.13 ns setup and 0.08 ns hold from scripts/extraction_gap.py, outline frozen, 4 threads: 811 hold cells (1.52%); sign-off slack setup +0.255 and hold +0.054 ns"
nokomis_fbp_margins,nokomis_fbp,eco,f1b6e1b,0.519,0.000,0.098,20303,0,731044,,"ECO margins 0.30 ns setup and 0.09 ns hold, spine frozen at 596.16 um, 8 threads on the views of bp_partition_margins: 197 hold cells (0.36%); detailed route clean; sign-off slack setup +0.367 and hold +0.099 ns"
bp_partition_release,bp_partition,signoff,d0b4195,0.255,0.000,0.054,,0,599345,,"release 1.0, make THREADS=8 signoff on a clean checkout; SIGNOFF PASS, 30 passed, both modes (runs/release.rst)"
nokomis_fbp_release,nokomis_fbp,signoff,d0b4195,0.365,0.000,0.122,,0,731363,,"release 1.0 on the views of bp_partition_release; SIGNOFF PASS, 31 passed, both modes, density rules pass (Metal2 37.05%) (runs/release.rst)"
nokomis_fbp_grt_pair_platform,nokomis_fbp,grt,a037569,,,,1683,,,,"trial on the flow of a037569, release netlist and views; pair of geometry SRAMs in the middle (release floorplan) with the platform's 5% global route reserve on every layer (runs/nokomis_fbp_routability.rst)"
nokomis_fbp_grt_column_first,nokomis_fbp,grt,9190a32,,,,0,,,,"geometry SRAMs end to end on the spine's centre line, 5% reserve, TopMetal1 straps at 75.6 um; detailed route clean in 10 s"
nokomis_fbp_column_nwb1,nokomis_fbp,signoff,e5ecc11,0.368,0.000,0.095,0,105,727839,,"SRAM taps with their own delay chains; SIGNOFF FAIL on drc alone: 105 NW.b1 markers along the south SRAM's pin edge, whose rows started 0.26 um off it; geo_* 6 ps over its budget"
nokomis_fbp_grt_band,nokomis_fbp,grt,e5ecc11,,,,18,,,,"band of 210 port registers across the middle of the spine: every budget group at least 0.206 ns at the top, but 18 tracks of overflow (86 to 176 in three variants); not kept"
nokomis_fbp_column_repair,nokomis_fbp,grt,31db677,,,,2,,,,"south SRAM on the site grid: first route clean, the global route step's repair left 2, 1 and 1 tracks in its incremental routes; the step failed at the overflow check"
nokomis_fbp_column,nokomis_fbp,signoff,bbb78b7,0.121,0.000,0.040,0,0,721786,,"repair after the global route left to the routed ECO; SIGNOFF PASS, 30 passed, --record; every budget group at least 0.267 ns at the top"
nokomis_fbp_grid_pairs7,nokomis_fbp,grt,bb88be1,,,,3,,,,"TopMetal1 pairs at both ends of every stretch, rail via stacks of seven columns, budget views: 3 tracks of overflow on Metal2 and Metal4 at (1843, 648) um; stopped before the detailed route"
nokomis_fbp_grid_pairs3,nokomis_fbp,route,ce0a24e,0.255,0.000,0.107,0,,,,"rail via stacks of three columns; filter-mode drop 0.236% (worst north of the SRAMs), stress probe 1.54%"
nokomis_fbp_grid_column3,nokomis_fbp,route,870fbc7,0.206,0.000,0.109,0,,,,"SRAM column pairs added, three columns (TOP_RAIL_VIA_COLUMNS=3 on the command line); filter-mode drop 0.167%, stress probe 1.37%"
nokomis_fbp_grid_column5,nokomis_fbp,signoff,870fbc7,0.198,0.000,0.046,0,,,,"five columns, kept; sign-off --only slack,electrical,clocks and power,ir: filter-mode drop 0.141%, backprojection 0.100%, stress probe 1.00%"
nokomis_fbp_bridge_record,nokomis_fbp,signoff,cec8b4d,0.179,0.000,0.054,0,0,726990,41417,"RTL of cec8b4d (APB bridge reset handshake, geometry address without reset); whole run with --record, SIGNOFF PASS, 30 passed; filter-mode drop 0.129%, 198.7 mW (runs/bridge_reset.rst)"
nokomis_fbp_stress_release12_rebuilt,nokomis_fbp,route,b2e0315,,,,0,,,,"release 1.2 top rebuilt for the stress probe only: 741.6 mW, 0.998% / 0.988%, worst Metal1 segment 0.275 mA, as recorded (runs/power_grid.rst)"
nokomis_fbp_stress_release13,nokomis_fbp,route,cec8b4d,,,,0,,,,"stress probe on the layout of cec8b4d: 849.2 mW, 1.753% / 1.681%, worst Metal1 segment 0.570 mA beside the FIR in the spine's south-east corner (runs/power_grid.rst)"
bp_partition_release13,bp_partition,signoff,e06de3b,0.255,0.000,0.054,,0,599345,,"release 1.3, make THREADS=4 signoff on a clean checkout; SIGNOFF PASS, 30 passed; release 1.2's layout (runs/release.rst)"
nokomis_fbp_release13,nokomis_fbp,signoff,e06de3b,0.179,0.000,0.054,0,0,726990,41417,"release 1.3 on the RTL of cec8b4d; SIGNOFF PASS, 31 passed, record met; filter mode 198.7 mW, 0.129%; 1 of 14 steps failed, the partition's floorplan check (listed) (runs/release.rst)"
