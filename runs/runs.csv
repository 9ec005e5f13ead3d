run,date,commit,stage,clk_wns_ps,clk_tns_ps,aclk_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
