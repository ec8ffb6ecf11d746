level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,record
swc_slice,synth-1,synthesis,-0.362,-0.362,,,,553204,bedad50,first_synthesis.rst
swc_top,synth-1,synthesis,0.309,0.000,,,,299816,bedad50,first_synthesis.rst
swc_slice,place-1,3_place,-0.947,,,,,,a485ed6,first_placement.rst
swc_slice,place-2,3_place,0.259,0.000,-0.448,,,610477,3358dfb,first_placement.rst
swc_top,place-1,3_place,-1.140,-31.394,,,,,a485ed6,first_placement.rst
swc_top,place-2,3_place,1.346,0.000,-0.249,,,4981550,3358dfb,first_placement.rst
