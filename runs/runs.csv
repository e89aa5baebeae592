run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r01,38c5b42,2,synthesis,,,,,,750584,r01_synthesis.rst
r01,38c5b42,3,synthesis,,,,,,825864,r01_synthesis.rst
r02,d7637ae,2,placement (before timing repair),-8.32,-11674.8,,3603,,875724,r02_first_placement.rst
