run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_1,2026-12-20,uncommitted,synth,0,,,,,17275,29259,"NUM_BANKS=32, RTL of about 17:31; synthesis estimate met by 0 ps with 5% extra derate; 9,505 flops, 138 clock gates, 4,586 um2 of standard cells; NUM_BANKS=16 gave 24,805 cells"
place_1,2026-12-20,uncommitted,place,60.1,0.0,-7.3,482,,18762,33723,"netlist of 17:14 (28.9k cells); retry SRAMs against the window columns; overflow from a trial global route (M6); see place_1.rst"
place_2,2026-12-20,uncommitted,place,87.2,0.0,-7.1,382,,18884,34571,"netlist of 17:23 (29.6k cells, 9,504 flops); retry SRAMs on the south edge; see place_2.rst"
place_3,2026-12-20,uncommitted,place,-25.7,-363.5,-7.2,450,,18866,34379,"netlist of 17:26 (29.4k cells, 9,504 flops); floorplan as place_2; worst path u_request.skid_valid to u_request.read_lists[9] (10 stages, a full adder); overflow from a trial global route (M6)"
place_4,2026-12-20,uncommitted,place,117.2,0.0,-7.3,452,,18857,34262,"netlist of 17:35 (29.3k cells, 9,505 flops); floorplan as place_2; worst u_ctl_port.rtn_slot[19]/D; drop estimate VDD 1.38% VSS 2.10% with 3.5 mW per SRAM; signoff --early on its place.def: SIGNOFF PARTIAL, lock, placement, exceptions, sdc and constrained pass"
