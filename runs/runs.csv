run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
kdbf-place-1,kdbf,3_place,-0.446,-21.6,-0.198,8420,,878364,runs/kdbf-place.rst
kdbf-place-2,kdbf,3_place,-1.676,-103.5,-0.200,8787,,883813,runs/kdbf-place.rst
kdbf-place-3,kdbf,3_place,-0.285,-21.9,-0.202,,,831520,runs/kdbf-place.rst
kdbf-place-4,kdbf,3_place,-0.248,-15.7,-0.211,,,809146,runs/kdbf-place.rst
kdbf-place-5,kdbf,3_place,-0.520,-46.2,-0.186,,,781591,runs/kdbf-place.rst
kdbf-wide-cts,kdbf,5_1_global_route,-4.325,,-3.332,4,,995229,runs/kdbf-cts.rst
kdbf-cts-1,kdbf,4_cts,-4.199,-4430.8,-3.760,,,873501,runs/kdbf-cts.rst
kdbf-cts-2,kdbf,5_1_global_route,-5.430,-5470.0,-3.800,33266,,877963,runs/kdbf-cts.rst
