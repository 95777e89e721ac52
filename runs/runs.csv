run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit
synthesis-1,hwb_bank,1_synth,-598.3,-54590.4,,,,1632.6,b958f5a
synthesis-1,hwb_top,1_synth,-227.0,-134789.5,,,,6380.5,b958f5a
bank-place-1,hwb_bank,3_place,-602.4,-53407.9,-6.7,153,,1955.3,0ca94fc
top-place-1,hwb_top,3_place,-357.2,-82433.1,53.7,480,,8313.8,0ca94fc
top-place-2,hwb_top,3_place,-298.7,-59047.8,44.0,1021,,8321.0,35565bb
