run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-23,30e2d74,vrc_slice,synthesis,6,,,,,17206,6847.9,MISS_ENTRIES=32; slack by the synthesis layout estimate; SLVT 2.7%
synth-1,2026-12-23,30e2d74,vrc_top,synthesis,1,,,,,35043,5286.8,slice as a black box; slack by the synthesis layout estimate; SLVT 2.1%
synth-1-m16,2026-12-23,30e2d74,vrc_slice,synthesis,6,,,,,11520,5700.8,MISS_ENTRIES=16 trial for sizing
synth-1-m24,2026-12-23,30e2d74,vrc_slice,synthesis,7,,,,,14182,6261.3,MISS_ENTRIES=24 trial for sizing
synth-1-m40,2026-12-23,30e2d74,vrc_slice,synthesis,1,,,,,20180,7443.3,MISS_ENTRIES=40 trial for sizing
synth-2,2026-12-23,3139c8b,vrc_slice,synthesis,3,,,,,17063,6839.2,MISS_ENTRIES=32 after the slice's reset and lookup changes; SLVT 3.4%
synth-2,2026-12-23,3139c8b,vrc_top,synthesis,6,,,,,36512,5848.3,after the top's timing rework (9597 registers); SLVT 2.7%
