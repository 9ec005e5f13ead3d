run,date,commit,stage,clk_wns_ps,clk_tns_ps,aclk_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
001,2026-12-19,ce52d8b,detailed place,-9.4,-9.4,met,-6.4 (ideal clock),n/a,n/a,4062,28491,first full RTL; outline 207.792 x 159.840 um
