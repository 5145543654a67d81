stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
synth (8 walkers),-23,,,,,46036,c2a91f8
synth (4 walkers),-9,,,,,40084,a84c0aa
place (4 walkers),11,0,,5,,42837,00f2321
