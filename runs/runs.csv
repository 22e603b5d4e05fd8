run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_synthesis,998e8a7,synth,,,,,,11754,46537,flat WC synthesis; 5986 flops; area includes 5979 um2 of RAMs
