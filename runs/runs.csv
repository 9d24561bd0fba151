run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
slice_1,slice,place,0.540,0.000,-0.611,,,65280,not committed
slice_2,slice,place,0.565,0.000,-0.606,,,,not committed
slice_3,slice,place,0.005,0.000,-0.584,,,64926,a82e727
slice_3,slice,cts,0.236,0.000,0.101,,,68728,a82e727
slice_3,slice,route,0.313,0.000,0.098,0,0,69219,a82e727
slice_3,slice,final,0.218,0.000,0.072,0,0,69219,a82e727
chip_1,chip,place,-3.837,-81.138,0.168,0,,602406,e9a1f1e
chip_2,chip,place,-3.917,-1011.010,0.170,,,614193,not committed
chip_3,chip,place,0.094,0.000,,,,599839,not committed
chip_4,chip,place,0.167,0.000,0.168,,,601174,a732ddb
slice_4,slice,final,0.218,0.000,0.072,0,0,69219,1fc178c
chip_5,chip,final,0.079,0.000,0.101,0,0,,7cb53f0
chip_6,chip,final,,,,0,0,,1fc178c
chip_7,chip,final,0.378,0.000,0.125,0,0,627634,b67fd90
slice_5,slice,final,0.141,0.000,0.078,0,0,69947,3211d4c
chip_8,chip,final,0.288,0.000,0.091,0,0,629519,a93eb57
slice_6,slice,final,0.213,0.000,0.072,0,0,70756,9edec4f
chip_9,chip,final,-0.056,-0.200,,,,,7b2f98e
chip_10,chip,final,0.337,0.000,0.099,0,0,630357,9edec4f
chip_11,chip,final,0.235,0.000,0.093,,,,not committed
release_1_1_slice,slice,final,0.213,0.000,0.072,0,0,70756,353f281
release_1_1_chip,chip,final,0.337,0.000,0.099,0,0,630357,353f281
eco_1,slice,eco,,,,,,,not committed
eco_2,slice,eco,-1.356,,,,,,not committed
eco_3,chip,eco,-0.466,,,,,,not committed
eco_4,chip,eco,-0.473,,0.073,,,,not committed
eco_5_slice,slice,eco,0.172,0.000,0.084,,,,not committed
eco_5_chip,chip,eco,0.275,0.000,0.099,,,,not committed
release_1_2_slice,slice,final,0.172,0.000,0.084,0,0,71388,942cfdc
release_1_2_chip,chip,final,0.236,0.000,0.099,0,0,634690,942cfdc
gating_1_slice,slice,final,0.040,0.000,0.082,0,0,68203,4b3d582
gating_1_chip,chip,final,0.377,0.000,0.086,0,,578687,4b3d582
release_1_3_slice,slice,final,0.082,0.000,0.103,0,0,73568,8c953c8
release_1_3_chip,chip,final,0.059,0.000,0.078,0,0,588082,8c953c8
release_1_4_first_chip,chip,final,-0.110,-0.150,,0,,,0965de0
release_1_4_slice,slice,final,0.254,0.000,0.075,0,0,73211,3abb928
release_1_4_chip,chip,final,0.249,0.000,0.076,0,0,653913,3abb928
release_1_5_first_chip,chip,final,0.366,0.000,0.061,0,,653182,b9df893
release_1_5_slice,slice,final,0.254,0.000,0.075,0,0,73211,83c1142
release_1_5_chip,chip,final,0.338,0.000,0.102,0,0,655900,83c1142
release_1_6_first_chip,chip,final,0.057,0.000,0.086,0,,654859,f28ddd1
release_1_6_slice,slice,final,0.254,0.000,0.075,0,0,73211,4819297
release_1_6_chip,chip,final,0.478,0.000,0.094,0,0,657499,4819297
