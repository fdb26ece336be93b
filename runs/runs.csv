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
