run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1,before 68b1e89,synthesis,-0.09,,,,,673793
synth-2,abbac22,synthesis,-0.09,,,,,678521
place-a0-1,abbac22,placement,0.507,0.000,-0.207,0,,845329
place-b0-1,abbac22,placement,0.580,0.000,-0.209,0,,843266
