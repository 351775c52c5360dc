run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1,before 68b1e89,synthesis,-0.09,,,,,673793
synth-2,abbac22,synthesis,-0.09,,,,,678521
place-a0-1,abbac22,placement,0.507,0.000,-0.207,0,,845329
place-b0-1,abbac22,placement,0.580,0.000,-0.209,0,,843266
place-a0-2,after 87153c5,placement,,,,,,845111
place-a0-3,after 87153c5,placement,,,,,,840038
cts-a0-1,after 87153c5,clock tree,1.122,0.000,0.099,,,
cts-a0-2,after d892016,clock tree,1.168,0.000,0.100,,,864505
cts-a0-3,after d892016,clock tree,0.585,0.000,0.100,,,875553
cts-a0-4,after d892016,clock tree,0.663,0.000,0.100,,,866684
cts-a0-5,after d892016,clock tree,0.684,0.000,0.100,,,866445
route-a0-1,after 87153c5,gds,0.668,0.000,0.055,0,0,870589
route-b0-1,after 87153c5,gds,0.722,0.000,0.018,0,0,875045
route-a0-2,d275d34,gds,0.629,0.000,0.045,0,0,870848
route-b0-2,d275d34,gds,0.702,0.000,0.043,0,0,868403
signoff-1-a0,e41f2b9,signoff,0.629,0.000,0.045,0,0,870848
signoff-2-a0,8c14bbf,signoff,0.629,0.000,0.045,0,0,870848
signoff-2-b0,8c14bbf,signoff,0.702,0.000,0.043,0,0,868403
signoff-3-a0,8b65290,signoff,0.629,0.000,0.045,0,0,870848
signoff-3-b0,8b65290,signoff,0.702,0.000,0.043,0,0,868403
signoff-4-a0,d1565ca,signoff,0.725,0.000,0.045,0,0,871378
signoff-4-b0,d1565ca,signoff,0.700,0.000,0.039,0,0,868604
mutants-2,3aefccc,bench and mutants,,,,,,
release-1-a0,02d8eb1,release sign-off,0.725,0.000,0.045,0,0,871378
release-1-b0,02d8eb1,release sign-off,0.700,0.000,0.039,0,0,868604
drc-extra-a0,d1565ca,drc extra rules,,,,,0,
drc-extra-b0,d1565ca,drc extra rules,,,,,0,
mutants-3,after 65a8061,bench and mutants,,,,,,
units-1,65a8061,synthesis with units kept,-0.09,,,,,679695
repair-1,d1565ca,repair trials on copies,,,,,,
views-1-a0,63df99d,views check,,,0.079,,,
views-1-b0,63df99d,views check,,,0.095,,,
mutant-proof-1,db0c693,mutant proof,,,,,,
mutant-proof-2,db0c693,mutant proof,,,,,,
mutant-proof-3,db0c693,mutant proof,,,,,,
mutant-proof-4,db0c693,mutant proof,,,,,,
mutant-proof-5,db0c693,mutant proof,,,,,,
mutant-proof-6,db0c693,mutant proof,,,,,,
mutant-proof-7,db0c693,mutant proof,,,,,,
mutant-proof-8,db0c693,mutant proof,,,,,,
mutant-proof-9,db0c693,mutant proof,,,,,,
mutant-proof-10,db0c693,mutant proof,,,,,,
mutant-proof-11,db0c693,mutant proof,,,,,,
signoff-5-a0,63df99d,signoff,0.782,0.000,0.068,0,0,880069
signoff-5-b0,63df99d,signoff,0.699,0.000,0.075,0,0,878226
release-2-a0,63df99d,release sign-off,0.782,0.000,0.068,0,0,880069
release-2-b0,63df99d,release sign-off,0.699,0.000,0.075,0,0,878226
views-2-a0,63df99d,views check,,,0.080,,,
views-2-b0,63df99d,views check,,,0.089,,,
drc-extra-2-a0,63df99d,drc extra rules,,,,,0,
drc-extra-2-b0,63df99d,drc extra rules,,,,,0,
eco-1-a1,17b96c6,metal-only change signed off,0.619,0.000,0.068,,0,880069
eco-1-b1,17b96c6,metal-only change signed off,0.704,0.000,0.075,,0,878226
release-3-a1,17b96c6,release bars,0.619,0.000,0.068,,0,880069
release-3-b1,17b96c6,release bars,0.704,0.000,0.075,,0,878226
signoff-6,29f4a0c,clean-checkout make signoff a0 b0 a1 b1,0.619,0.000,0.068,,0,
retime-1-a0,e00d7f6,release 1.0 layout timed at 6.0 ns,-0.052,-0.813,0.090,,,
retime-1-b0,e00d7f6,release 1.0 layout timed at 6.0 ns,-0.215,-1.924,0.089,,,
retime-1-a1,e00d7f6,release 1.1 layout timed at 6.0 ns,-0.277,-6.549,0.090,,,
retime-1-b1,e00d7f6,release 1.1 layout timed at 6.0 ns,-0.210,-1.918,0.089,,,
fast-1-a0,working tree before 4cf6ced,fast grade global route without clock advance,-0.106,-1.025,0.046,,,
fast-2-a0,4cf6ced,fast grade signed off without record,0.087,0.000,0.067,,0,882071
fast-2-b0,4cf6ced,fast grade routed,0.270,0.000,0.090,,,
fast-3-a0,003a80c,fast grade routed,0.263,0.000,0.085,,,
fast-3-b0,003a80c,fast grade signed off,0.043,0.000,0.082,,0,882227
fast-4-a0,4bbeb0c,fast grade sign-off slack check,0.284,0.000,0.060,,,
fast-4-b0,4bbeb0c,fast grade sign-off slack check,0.298,0.000,0.072,,,
signoff-7-fast-a0,bd15837,clean-checkout make signoff a0 b0 a1 b1 fast a0 fast b0,0.284,0.000,0.060,,0,892817
signoff-7-fast-b0,bd15837,clean-checkout make signoff a0 b0 a1 b1 fast a0 fast b0,0.298,0.000,0.072,,0,899405
drc-extra-3-a1,17b96c6,extra DRC rules on release 1.1,,,,,0,
drc-extra-3-b1,17b96c6,extra DRC rules on release 1.1,,,,,0,
release-4-fast-a0,bd15837,release bars,0.284,0.000,0.060,,0,892817
release-4-fast-b0,bd15837,release bars,0.298,0.000,0.072,,0,899405
lp-1-a0,b9660f4,release 1.3 sign-off,0.898,0.000,0.069,0,0,885785
lp-1-b0,ef1d08e,release 1.3 sign-off,0.908,0.000,0.064,0,0,879278
release-5-a0,cd98179,release bars,0.898,0.000,0.069,,0,885785
release-5-b0,cd98179,release bars,0.908,0.000,0.064,,0,879278
signoff-8-a0,ef1d08e,clean-checkout make signoff,0.782,0.000,0.068,,0,880069
signoff-8-b0,ef1d08e,clean-checkout make signoff,0.699,0.000,0.075,,0,878226
signoff-8-a1,ef1d08e,clean-checkout make signoff,0.619,0.000,0.068,,0,880069
signoff-8-low-power-a0,ef1d08e,clean-checkout make signoff-low-power,0.898,0.000,0.069,,0,885785
signoff-8-low-power-b0,ef1d08e,clean-checkout make signoff-low-power,0.908,0.000,0.064,,0,879278
drc-extra-4-fast-a0,78bc44e,extra DRC rules on the fast grade,,,,,0,
drc-extra-4-fast-b0,78bc44e,extra DRC rules on the fast grade,,,,,0,
signoff-9-a0,169b4f1,clean-checkout make signoff,0.782,0.000,0.068,,0,880069
signoff-9-b0,169b4f1,clean-checkout make signoff,0.699,0.000,0.075,,0,878226
signoff-9-a1,169b4f1,clean-checkout make signoff,0.619,0.000,0.068,,0,880069
signoff-9-b1,169b4f1,clean-checkout make signoff,0.704,0.000,0.075,,0,878226
signoff-9-fast-a0,169b4f1,clean-checkout make signoff,0.284,0.000,0.060,,0,892817
signoff-9-fast-b0,169b4f1,clean-checkout make signoff,0.298,0.000,0.072,,0,899405
signoff-9-low-power-a0,169b4f1,clean-checkout make signoff,0.898,0.000,0.069,,0,885785
signoff-9-low-power-b0,169b4f1,clean-checkout make signoff,0.908,0.000,0.064,,0,879278
drc-extra-5-low-power-a0,169b4f1,extra DRC rules on release 1.3,,,,,0,
drc-extra-5-low-power-b0,169b4f1,extra DRC rules on release 1.3,,,,,0,
compact-1-c0,5e0f4c7,placement (c0),0.702,0.000,-0.217,0,,833677
compact-1-c0,5e0f4c7,clock tree (c0),0.895,0.000,0.096,,,
compact-1-c0,5e0f4c7,global route (c0),0.877,0.000,0.085,0,,
compact-1-c0,5e0f4c7,routed (c0),0.872,0.000,0.090,,0,876114
compact-1-c0,457d138,release 1.4 sign-off,0.864,0.000,0.083,0,0,876114
release-6-c0,457d138,release 1.4 release bars,0.864,0.000,0.083,,0,876114
drc-extra-6-compact-c0,ebf169d,extra DRC rules on release 1.4,,,,,0,
signoff-10-a0,ebf169d,clean-checkout make signoff,0.782,0.000,0.068,,0,
signoff-10-b0,ebf169d,clean-checkout make signoff,0.699,0.000,0.075,,0,
signoff-10-a1,ebf169d,clean-checkout make signoff,0.619,0.000,0.068,,0,
signoff-10-b1,ebf169d,clean-checkout make signoff,0.704,0.000,0.075,,0,
signoff-10-fast-a0,ebf169d,clean-checkout make signoff,0.284,0.000,0.060,,0,
signoff-10-fast-b0,ebf169d,clean-checkout make signoff,0.298,0.000,0.072,,0,
signoff-10-low-power-a0,ebf169d,clean-checkout make signoff,0.898,0.000,0.069,,0,885785
signoff-10-low-power-b0,ebf169d,clean-checkout make signoff,0.908,0.000,0.064,,0,879278
signoff-10-compact-c0,ebf169d,clean-checkout make signoff,0.864,0.000,0.083,,0,876114
power-2,9381967,RTL access counts and budget of release 1.5,,,,,,
gates-1,b9f59a2,trial layouts of release 1.3 and c0 with the gates held,,,,,0,
fp-1-a0,7330ebe,placement (release 1.5 a0),0.898,0.000,-0.207,0,,
fp-1-a0,7330ebe,clock tree (release 1.5 a0),0.885,0.000,0.091,,,
fp-1-a0,7330ebe,global route (release 1.5 a0),0.886,0.000,0.073,0,,
fp-1-a0,7330ebe,routed (release 1.5 a0),0.861,0.000,0.082,,0,
fp-1-a0,72205a2,release 1.5 sign-off,0.851,0.000,0.039,0,0,878832
fp-1-b0,7330ebe,placement (release 1.5 b0),0.651,0.000,-0.210,0,,
fp-1-b0,7330ebe,clock tree (release 1.5 b0),0.706,0.000,0.089,,,
fp-1-b0,7330ebe,global route (release 1.5 b0),0.858,0.000,0.078,0,,
fp-1-b0,7330ebe,routed (release 1.5 b0),0.884,0.000,0.061,,0,
fp-1-b0,72205a2,release 1.5 sign-off,0.882,0.000,0.058,0,0,893255
release-7-a0,72205a2,release 1.5 release bars,0.851,0.000,0.039,,0,878832
release-7-b0,72205a2,release 1.5 release bars,0.882,0.000,0.058,,0,893255
signoff-11-a,4800153,clean-checkout make signoff (releases 1.0 to 1.2 and 1.4),,,,,0,
signoff-11-b,00012bc,clean-checkout make signoff (release 1.3),,,,,0,
signoff-11-c,00012bc,clean-checkout make signoff (release 1.5),0.851,0.000,0.039,,0,878832
powerup-1,76e27e6,bench from every register at one before and after the power-up mend,,,,,,
gatesim-a1-before,817cc15,gate-level bench on release 1.1 a1 before the mend (fails),,,,,,
signoff-12-a0,7424f17,release 1.0 sign-off after the power-up mend,0.716,0.000,0.073,,0,874388
signoff-12-b0,7424f17,release 1.0 sign-off after the power-up mend,0.595,0.000,0.067,,0,878122
signoff-12-a1,7fdc2c8,release 1.1 sign-off after the power-up mend,0.717,0.000,0.072,,0,874388
signoff-12-b1,7fdc2c8,release 1.1 sign-off after the power-up mend,0.594,0.000,0.067,,0,878122
signoff-12-fast-a0,cc12de6,release 1.2 sign-off after the power-up mend,0.338,0.000,0.045,,0,892260
signoff-12-fast-b0,cc12de6,release 1.2 sign-off after the power-up mend,0.355,0.000,0.067,,0,886118
signoff-12-lp-a0,7424f17,release 1.3 sign-off after the power-up mend,0.836,0.000,0.067,,0,880984
signoff-12-lp-b0,7424f17,release 1.3 sign-off after the power-up mend,0.615,0.000,0.074,,0,881301
signoff-12-c0,7424f17,release 1.4 sign-off after the power-up mend,0.788,0.000,0.083,,0,873033
signoff-12-fp-a0,cc12de6,release 1.5 sign-off after the power-up mend,0.847,0.000,0.061,,0,896479
signoff-12-fp-b0,cc12de6,release 1.5 sign-off after the power-up mend,0.689,0.000,0.071,,0,878647
release-8-fp-a0,ad65818,release 1.5 release bars after the power-up mend,0.847,0.000,0.061,,0,896479
release-8-fp-b0,ad65818,release 1.5 release bars after the power-up mend,0.689,0.000,0.071,,0,878647
release-8-1.0-a0,97e9ca6,release 1.0 release bars after the power-up mend,0.716,0.000,0.073,,0,874388
release-8-1.0-b0,97e9ca6,release 1.0 release bars after the power-up mend,0.595,0.000,0.067,,0,878122
release-8-lp-a0,3fa82d7,release 1.3 release bars after the power-up mend,0.836,0.000,0.067,,0,880984
release-8-lp-b0,3fa82d7,release 1.3 release bars after the power-up mend,0.615,0.000,0.074,,0,881301
