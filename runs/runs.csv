run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place-01,00db412,floorplan,,,,,,,,"outline at 52% too narrow for the SRAM rows (FLW-0904), now sized for the north row"
place-02,b0cc4d9,global placement,-3.923,-71.19,-0.551,0,,335071,15270,"RTL 5468575; func after repair_design with ideal clocks; WNS -4.372 after global route"
