run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place-01,00db412,floorplan,,,,,,,,"outline at 52% too narrow for the SRAM rows (FLW-0904), now sized for the north row"
place-02,b0cc4d9,global placement,-3.923,-71.19,-0.551,0,,335071,15270,"RTL 5468575; func after repair_design with ideal clocks; WNS -4.372 after global route"
place-03,df8e8e3,global placement,-4.240,-86.51,-0.450,0,,319414,15454,"RTL addc012 (3,330 flip-flops); as place-02; WNS -3.559 after global route; worst paths now u_loop_filter.job_entry to kp, ki, leak_rate"
