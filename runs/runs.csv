run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
slice_1,slice,place,0.540,0.000,-0.611,,,65280,uncommitted
slice_2,slice,place,0.565,0.000,-0.606,,,,uncommitted
slice_3,slice,place,0.005,0.000,-0.584,,,64926,uncommitted
slice_3,slice,cts,0.236,0.000,0.101,,,68728,uncommitted
slice_3,slice,route,0.313,0.000,0.098,0,0,69219,uncommitted
slice_3,slice,final,0.218,0.000,0.072,0,0,69219,uncommitted
chip_1,chip,place,-3.837,-81.138,0.168,0,,602406,uncommitted
chip_2,chip,place,-3.917,-1011.010,0.170,,,614193,uncommitted
chip_3,chip,place,0.094,0.000,,,,599839,uncommitted
chip_4,chip,place,0.167,0.000,0.168,,,601174,uncommitted
