run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
kdbf-place-1,kdbf,3_place,-0.446,-21.6,-0.198,8420,,878364,runs/kdbf-place.rst
kdbf-place-2,kdbf,3_place,-1.676,-103.5,-0.200,8787,,883813,runs/kdbf-place.rst
