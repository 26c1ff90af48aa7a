run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
snare_channel_sram_clock,2026-12-21,snare_channel,cts,0.904,0.000,0.100,,,602192,SRAM clock aim 0.40 without limit: L0 pins 0.53 ns early
snare_channel_grt_channels,2026-12-21,snare_channel,grt,0.774,0.000,0.100,2907,,605850,channels 64/48 um: overflow at the L1 channel mouths
snare_channel_grt_channels,2026-12-21,snare_channel,grt,0.618,0.000,0.102,3720,,605269,channels 80/80 um: placer filled them; taken back
snare_channel_grt_channels,2026-12-21,snare_channel,grt,0.585,0.000,0.100,46,,610125,soft blockage over the channels; SRAM feed from far taps
snare_channel_sram_clock,2026-12-21,snare_channel,grt,0.166,0.000,0.100,53,,608693,two-buffer SRAM feed by estimate: advance 0.24 to 0.27 ns
snare_channel_sram_clock,2026-12-21,snare_channel,final,0.113,0.000,0.068,37,0,608105,measured SRAM feed: advance 0.33 to 0.34 ns; extracted setup 0.24 ns below global route
snare_channel_route,2026-12-21,snare_channel,final,0.514,0.000,0.058,28,0,608824,setup margin 0.3 ns; sign-off setup 0.255 ns and scan_in[6:7] without port buffer
snare_channel_route,2026-12-21,snare_channel,final,0.167,0.000,0.046,,0,608982,own buffer on every scan input; slow edges on long nets
snare_channel_route,2026-12-21,snare_channel,final,0.442,0.000,0.095,30,0,624489,repair slew limit 0.6 ns; sign-off slack and electrical pass (setup 0.356 ns hold 0.091 ns)
snare_top_place,2026-12-21,snare_top,place,0.527,0.000,,,,,first placement from make; no scan; netlist read moved to the floorplan rule
snare_top_place,2026-12-21,snare_top,place,-1.413,-35.576,,,,,scan and regions: east port buffers left beside their registers
snare_top_place,2026-12-21,snare_top,place,-0.381,-1.450,,,,,port buffers moved onto their pins; regions apart
snare_top_grt_strip,2026-12-21,snare_top,grt,,,,184455,,,strip 300 um: cells in the vertical gaps and port buffers pushed out of the regions
snare_top_grt_strip,2026-12-21,snare_top,grt,,,,119529,,,gaps blocked; Metal3 and Metal5 adjustments 0.20 and 0.10
snare_top_grt_strip,2026-12-21,snare_top,grt,,,,18044,,,strip 460 um with regions kept
snare_top_grt_strip,2026-12-21,snare_top,grt,0.163,0.000,0.099,78,,193890,strip 460 um; regions released after global placement
snare_top_grt_strip,2026-12-21,snare_top,grt,,,,30770,,,strip 300 um; regions released; GRT-0116
snare_top_grt_strip,2026-12-21,snare_top,grt,,,,3016,,,strip 380 um
snare_top_grt_strip,2026-12-21,snare_top,grt,0.207,0.000,0.051,1088,,209536,strip 400 um kept
snare_top_clock_levels,2026-12-21,snare_top,cts,,,,,,,insertion read as 2.10 ns (table maximum): top roots delayed to 3.33 ns
snare_top_clock_levels,2026-12-21,snare_top,cts,0.192,0.000,0.054,,,189893,insertion 1.35 ns at 0.1 ns slew: tree builder's own balance within 0.03 ns
snare_top_route,2026-12-21,snare_top,final,0.114,0.000,0.074,,0,213675,repair at global route: hold cells 3.1%; report without wires had read hold -0.448
snare_top_route,2026-12-21,snare_top,final,0.028,0.000,0.054,1862,0,201008,repair on extracted routes only: hold cells 1.75%; sign-off setup func -0.223 shift -3.189 capture -1.721 hold -0.116
snare_top_route,2026-12-21,snare_top,final,-0.187,-0.709,0.066,,0,200609,functional scan budgets; shift cross-phase setup out; balance behind the muxes; sign-off hold +0.003 func setup -0.431
snare_top_route,2026-12-21,snare_top,final,-0.131,-0.206,0.066,,0,203322,strong buffers at the partitions' clk pins; sign-off func setup -0.173 capture -0.812 hold +0.004; one pin 301.9 fF over 300
snare_top_route,2026-12-21,snare_top,final,-0.094,-0.097,0.073,,0,200827,slew and capacitance margin 15%: sign-off func setup -0.227 at an SRAM output over its 64 fF; taken back
snare_top_hit_merger,2026-12-21,snare_top,synth,0.060,,,,,264730,input stages and SRAM read register: 7969 cells 2414 registers; testbench 12 of 12
snare_top_hit_merger,2026-12-21,snare_top,grt,-0.397,-0.838,0.051,14148,,235431,strip 400 um: GRT-0116 in the strip middle at the input stages; 234 partition outputs buffered
snare_top_hit_merger,2026-12-21,snare_top,grt,-0.545,-1.001,0.053,23779,,242634,strip 440 um: GRT-0116; taken back
snare_top_hit_merger,2026-12-21,snare_top,final,-0.103,-0.103,0.030,264,0,,partition output buffer in the collector; sign-off hit_ready into the buffer count -0.103
snare_top_hit_merger,2026-12-21,snare_top,final,-0.005,-0.005,0.022,,0,,count formed for both hit_ready values; ring copy a ring edge later; sign-off hit_valid decode -0.005
snare_top_hit_merger,2026-12-21,snare_top,final,0.050,0.000,0.032,,0,,hit_valid from its own flop; sign-off slack and electrical pass in every mode and corner
snare_top_grid,2026-12-21,snare_top,final,0.276,0.000,0.073,1584,0,,TopMetal2 straps span the partition edges; shift drop 54.7/55.7 mV at 1.25x against a top share of 12 mV
snare_top_grid,2026-12-21,snare_top,final,0.201,0.000,0.076,1279,0,202099,20 um TopMetal1 straps between the partition straps; abstract exact on TopMetal1; shift drop 13.3/14.0 mV at 1.25x; top share 12 mV
snare_top_capture,2026-12-21,snare_top,final,0.009,0.000,0.011,1863,0,202952,OR-gate test clocks balanced in capture; capture repair stage after routing; sign-off slack and electrical pass in every mode and corner; hold cells 2.12%
snare_top_final,2026-12-21,snare_top,final,0.009,0.000,0.011,,0,202952,sign-off slack and electrical pass in every mode and corner; flat func -0.068 and capture -0.058 with own extraction; hold cells 2.12%
snare_channel_overflow,2026-12-21,snare_channel,final,0.507,0.000,0.229,7,0,,Metal3 adjustment 0.35: overflow 7 at the SRAM column corners
snare_channel_overflow,2026-12-21,snare_channel,final,0.427,0.000,0.213,29,0,,Metal2 adjustment 0.50: mouth overflow back; taken back
snare_channel_overflow,2026-12-21,snare_channel,final,0.540,0.000,0.194,4,0,,L1 channel 56 um with Metal2 0.55
snare_channel_overflow,2026-12-21,snare_channel,final,0.471,0.000,0.172,0,0,,Metal4 adjustment 0.05: no overflow before detailed routing
snare_top_overflow,2026-12-21,snare_top,grt,,,,1863,,,before: layout of 00d6943
snare_top_overflow,2026-12-21,snare_top,grt,,,,633,,,density 0.45; Metal3 0.10 and Metal5 0.05 reserves
snare_top_overflow,2026-12-21,snare_top,grt,,,,55,,,Metal2 0.35 Metal3 0.05 Metal4 0.10 Metal5 0; SRAM gap 40 um
snare_top_overflow,2026-12-21,snare_top,grt,,,,15,,,strip 440 um with full rail via stacks
snare_top_overflow,2026-12-21,snare_top,final,,,,0,0,,rail via stacks of four cut columns; shift drop 1.514% fails
snare_top_overflow,2026-12-21,snare_top,final,,,,0,0,,straps at 37.8 um with four-column stacks; shift drop 1.131%
snare_top_final,2026-12-21,snare_top,final,0.404,0.000,0.035,0,0,206208,sign-off slack all modes; flat setup +0.346 hold +0.018; skew 0.683 ns; hold cells 2.24%
release_1.0,2026-12-21,snare_channel,signoff,0.539,0.000,0.080,0,0,631449,make signoff from a clean checkout of 21153f4; SIGNOFF PASS; utilization 61.6%; hold cells 0.03%; die 1.676 mm2
release_1.0,2026-12-21,snare_top,signoff,0.131,0.000,0.029,0,0,199403,make signoff from a clean checkout of 21153f4; SIGNOFF PASS; flat setup +0.147 hold +0.023; skew 0.601 ns; hold cells 0.74%; die 8.196 mm2; strip 300 um
snare_channel_outline,2026-12-21,snare_channel,place,,,,,,606855,layout of c6fde80 at 1312.08 x 1277.64 um (1.676 mm2): placed utilization 60.1% fails the one-point check; check held to 59 to 62% from fec29b6
snare_channel_outline,2026-12-21,snare_channel,final,0.525,0.000,0.082,6,0,635348,channel_run: new outline with control pins at the east end; SRAM column centred; density 0.68: 6 tracks over the derated capacity after the repairs
snare_channel_outline,2026-12-21,snare_channel,grt,0.533,0.000,0.103,3,,631379,expP8: SRAM column 120 um west; density 0.62; Metal4 not derated: no overflow at the end of global routing and 3 tracks after the repairs; committed in c6fde80
snare_top_strip,2026-12-21,snare_top,grt,-1.177,-11.745,-0.159,1,,201464,top_run: strip 300 um; gaps 40 um (die 8.162 mm2); density 0.45; cuts 290/1210/1423/940/523
snare_top_strip,2026-12-21,snare_top,grt,-0.806,-17.825,-0.023,1,,198459,exp1: density 0.35; cuts 291/1227/1396/937/536
snare_top_strip,2026-12-21,snare_top,grt,-1.695,-37.671,-0.086,0,,199207,exp2: middle and north regions of 303400 and 108000 um2 at density 0.45; west inner cut 1481; not kept
snare_top_strip,2026-12-21,snare_top,grt,-0.428,-1.053,-0.007,0,,198430,exp5: gaps 44 um (die 8.196 mm2) at density 0.35: no overflow; cuts 286/1253/1450/951/546; committed in 8d037ac
snare_top_hold,2026-12-21,snare_top,final,-0.218,-1.276,0.049,0,0,210704,exp11: hold repaired one corner a session; skew bound 0.15 ns: 316 hold cells inserted (4262 um2 or 2.02% by the flow)
snare_top_hold,2026-12-21,snare_top,final,-0.231,-1.361,0.053,2,0,207181,exp12: skew bound 0.08 ns on the same placement: 291 hold cells inserted (3723 um2 or 1.80% by the flow)
snare_top_hold,2026-12-21,snare_top,final,0.298,0.000,0.044,0,0,197813,exp18: west input registers 300 um in; straps 37.8 um: hold cells 0.51% (123); flat capture hold -0.008 and shift drop 1.402% fail
snare_top_hold,2026-12-21,snare_top,final,0.334,0.000,0.054,0,0,200012,exp19: straps 30.24 um: hold cells 1.08% (235); flat timing and shift drop pass
snare_top_hold,2026-12-21,snare_top,final,0.425,0.000,0.053,0,0,199403,fec29b6 with 7db1197: setup margin 0.45 ns: hold cells 0.74% (165 cells; 1471 of 199403 um2); pending row removed in ceed30b
spare_cells,2026-12-22,snare_channel,final,0.500,0.000,0.080,,0,,18 spare groups; sign-off electrical fails on one SRAM output at 67.28 fF
spare_cells,2026-12-22,snare_channel,final,0.532,0.000,0.078,0,0,639986,SRAM data outputs held to 50 fF in the flow; sign-off slack and electrical pass; a932619
spare_cells,2026-12-22,snare_top,final,0.307,0.000,0.182,0,0,,4 points along the strip leave 3 groups; the flow's own figures; taken back
snare_top_rc_corners,2026-12-22,snare_top,final,0.458,0.000,0.027,0,0,208460,repairs extract at the RC corners with 0.30 ns margin and 4 spare groups; sign-off slack; a932619
release_1.1,2026-12-22,snare_channel,signoff,0.532,0.000,0.078,2,0,639986,make signoff from a clean checkout of 50edf2c; SIGNOFF PASS with the record check; utilization 62.1%; hold cells 0.17%; 18 spare groups; global-route overflow 2 tracks on derated capacity
release_1.1,2026-12-22,snare_top,signoff,0.458,0.000,0.027,0,0,208460,make signoff from a clean checkout of 50edf2c; SIGNOFF PASS with the record check; flat setup +0.463 hold +0.015; skew 0.563 ns; hold cells 0.53%; 4 spare groups; die 8.196 mm2
release_1.2,2026-12-22,snare_channel,signoff,0.516,0.000,0.093,2,0,630595,make signoff from a clean checkout of 9451f4b; SIGNOFF PASS with the record and lock checks; release run SIGNOFF PASS; utilization 61.5%; hold cells 0.05% (38); 30 spare groups (300 spares); global-route overflow 2 tracks on derated capacity
release_1.2,2026-12-22,snare_top,signoff,0.393,0.000,0.038,0,0,209013,make signoff from a clean checkout of 9451f4b; SIGNOFF PASS with the record and lock checks; release run SIGNOFF PASS; flat setup +0.293 hold +0.029; skew 0.549 ns; hold cells 0.60% (165); 8 spare groups (80 spares); die 8.196 mm2
release_1.3,2026-12-22,snare_channel_eco,signoff,0.516,0.000,0.093,2,0,630595,make signoff from a clean checkout of 7b75282; metal-only change on 5 spares of group 3; SIGNOFF PASS with frozen (0 cells changed; 11 nets rerouted) and equivalence to the patched RTL; release run SIGNOFF PASS
release_1.3,2026-12-22,snare_top_eco,signoff,0.393,0.000,0.038,0,0,209013,make signoff from a clean checkout of 7b75282; release 1.2's top with the changed partition; SIGNOFF OPEN on frozen refused by the command (start equals the final DEF); every other check passed; flat setup +0.294 hold +0.029; shift drop added 16.12/16.27 mV
release_1.4,2026-12-23,snare_channel_eco,signoff,0.516,0.000,0.093,2,0,630595,make signoff from a clean checkout of 41bc5d7; the change made again on 6 spares of group 3 below Via3 (Via1 Metal2 Via2 Metal3); SIGNOFF PASS with frozen layers Metal4 to TopVia2 unchanged (0 cells changed; 14 nets rerouted) and equivalence to the patched RTL; release run SIGNOFF PASS
release_1.4,2026-12-23,snare_top_eco,signoff,0.393,0.000,0.038,0,0,209013,make signoff from a clean checkout of 41bc5d7; release 1.2's top with the changed partition; SIGNOFF PASS with frozen from release 1.2's final netlist; release run SIGNOFF PASS; flat setup +0.294 hold +0.029; shift drop added 16.12/16.27 mV
release_1.4.1,2026-12-23,snare_channel_eco,signoff,0.516,0.000,0.093,2,0,630595,make signoff --record from a clean checkout of c12b63f (39 of 39 parts); release 1.4's change on 6 spares of group 3 on four masks (Via1 Metal2 Via2 Metal3; Metal1 differs at XOR area 0 only); SIGNOFF PASS with frozen layers Metal4 to TopVia2 unchanged (0 cells changed; 14 nets rerouted) and equivalence to the patched RTL; rule check count line 0 violations; release run SIGNOFF PASS
release_1.4.1,2026-12-23,snare_top_eco,signoff,0.393,0.000,0.038,0,0,209013,make signoff --record from a clean checkout of c12b63f; release 1.2's top with the changed partition; SIGNOFF PASS with frozen from release 1.2's final netlist; merged GDS: 0 of 40 layers differ outside the partition's placements; release run SIGNOFF PASS; flat setup +0.294 hold +0.029
release_1.5,2026-12-23,snare_channel,signoff,0.552,0.000,0.049,6,0,632583,make signoff --record from a clean checkout of f96754a (18 of 18 parts); both levels laid out again from the RTL with the command guard in it; SIGNOFF PASS and release run SIGNOFF PASS; utilization 61.7%; hold cells 0.09% (69); global-route overflow 6 tracks where it ends and 7 after the repairs
release_1.5,2026-12-23,snare_top,signoff,0.396,0.000,0.041,2,0,202743,make signoff --record from a clean checkout of f96754a; commands of channels 1 and 3 one register later; SIGNOFF PASS and release run SIGNOFF PASS; flat setup +0.397 hold +0.029; skew 0.437 ns; hold cells 0.93% (212); global-route overflow 2 tracks
