run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r01,38c5b42,2,synthesis,,,,,,750584,r01_synthesis.rst
r01,38c5b42,3,synthesis,,,,,,825864,r01_synthesis.rst
r02,d7637ae,2,placement (before timing repair),-8.32,-11674.8,,3603,,875724,r02_first_placement.rst
r04,1299676,2,placement and post-placement repair,-0.10,-1.21,0.01,4579,,873238,r04_fixed_rtl_placement.rst
r05,1299676 + fence of aabb2bb,2,placement and post-placement repair,-0.99,-4.98,0.01,1046,,,r05_wrapper_fence.rst
r06,aabb2bb and later,2,global placement failed (GPL-0301 and GPL-0305),,,,,,,r06_region_attempts.rst
r07,941fd91,2,placement and post-placement repair,-0.31,-2.01,0.01,1046,,879076,r07_placed.rst
