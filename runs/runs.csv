run,stage,wns_ps,tns_ps,func_wns_ps,hold_ps,overflow,drc,area_um2,commit
slice-01,global placement,37.3,0.0,,-0.2,gpl 0.193,,14526,uncommitted
slice-02,detailed placement,-2.6,-2.6,41.6,-1.8,gpl 0.195,,14495,uncommitted
slice-03,floorplan (stopped),,,,,,,,uncommitted
