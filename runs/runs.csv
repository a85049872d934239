run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
part-synth-first,mop_part,synthesis,3,0,,,,10907,28613,part-synth-first.rst
part-place-first,mop_part,3_place,85.3,0,37.1,0.099,,12355,33031,part-place-first.rst
part-outline,mop_part,3_place,46.0,0,37.3,,,12313,32687,part-outline.rst
