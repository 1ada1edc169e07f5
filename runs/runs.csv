run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
kdbf-place-1,kdbf,3_place,-0.446,-21.6,-0.198,8420,,878364,runs/kdbf-place.rst
kdbf-place-2,kdbf,3_place,-1.676,-103.5,-0.200,8787,,883813,runs/kdbf-place.rst
kdbf-place-3,kdbf,3_place,-0.285,-21.9,-0.202,,,831520,runs/kdbf-place.rst
kdbf-place-4,kdbf,3_place,-0.248,-15.7,-0.211,,,809146,runs/kdbf-place.rst
kdbf-place-5,kdbf,3_place,-0.520,-46.2,-0.186,,,781591,runs/kdbf-place.rst
kdbf-wide-cts,kdbf,5_1_global_route,-4.325,,-3.332,4,,995229,runs/kdbf-cts.rst
kdbf-cts-1,kdbf,4_cts,-4.199,-4430.8,-3.760,,,873501,runs/kdbf-cts.rst
kdbf-cts-2,kdbf,5_1_global_route,-5.430,-5470.0,-3.800,33266,,877963,runs/kdbf-cts.rst
kdbf_part-1,kdbf_part,3_place,0.167,0.000,-0.700,,,472758,runs/kdbf_part-channel-congestion.rst
kdbf_part-1,kdbf_part,4_cts,0.067,0.000,0.100,,,500898,runs/kdbf_part-channel-congestion.rst
kdbf_part-1,kdbf_part,5_1_global_route,,,,20502,,,runs/kdbf_part-channel-congestion.rst
kdbf_part-2,kdbf_part,3_place,0.246,0.000,-0.701,,,464116,runs/kdbf_part-channel-congestion.rst
kdbf_part-2,kdbf_part,4_cts,0.218,0.000,0.100,,,490336,runs/kdbf_part-channel-congestion.rst
kdbf_part-2,kdbf_part,5_1_global_route,,,,894,,,runs/kdbf_part-channel-congestion.rst
kdbf_part-2,kdbf_part,5_route,,,,,0,,runs/kdbf_part-channel-congestion.rst
kdbf_part-3,kdbf_part,3_place,0.667,0.000,-0.655,,,465958,runs/kdbf_part-capture-flops.rst
kdbf_part-3,kdbf_part,4_cts,0.529,0.000,0.100,,,493784,runs/kdbf_part-capture-flops.rst
kdbf_part-3,kdbf_part,5_1_global_route,0.224,0.000,0.101,1020,,498666,runs/kdbf_part-capture-flops.rst
kdbf_part-3,kdbf_part,6_final,-0.802,-3.293,-0.045,,0,498666,runs/kdbf_part-extracted-timing.rst
kdbf_part-4,kdbf_part,3_place,0.547,0.000,-0.703,,,388755,runs/kdbf_part-extracted-timing.rst
kdbf_part-4,kdbf_part,4_cts,0.322,0.000,0.100,,,409617,runs/kdbf_part-extracted-timing.rst
kdbf_part-4,kdbf_part,5_1_global_route,0.322,0.000,0.047,86,,412890,runs/kdbf_part-extracted-timing.rst
kdbf_part-4,kdbf_part,6_final,0.294,0.000,-0.032,,0,412890,runs/kdbf_part-extracted-timing.rst
kdbf_part-5,kdbf_part,3_place,-0.176,-1.943,-0.693,,,392110,runs/kdbf_part-extracted-timing.rst
kdbf_part-5,kdbf_part,4_cts,0.477,0.000,0.150,,,413329,runs/kdbf_part-extracted-timing.rst
kdbf_part-5,kdbf_part,5_1_global_route,0.286,0.000,0.148,165,,417399,runs/kdbf_part-extracted-timing.rst
kdbf_part-5,kdbf_part,6_final,0.279,0.000,0.052,,0,417405,runs/kdbf_part-extracted-timing.rst
kdbf_part-5,kdbf_part,signoff,0.091,,0.013,,,,runs/kdbf_part-extracted-timing.rst
kdbf_part-6,kdbf_part,3_place,0.039,0.000,-0.693,,,391230,runs/kdbf_part-extracted-timing.rst
kdbf_part-6,kdbf_part,4_cts,0.477,0.000,0.150,,,411577,runs/kdbf_part-extracted-timing.rst
kdbf_part-6,kdbf_part,5_1_global_route,0.424,0.000,0.145,113,,414536,runs/kdbf_part-extracted-timing.rst
kdbf_part-6,kdbf_part,6_final,0.309,0.000,0.118,,0,414536,runs/kdbf_part-extracted-timing.rst
kdbf_part-7,kdbf_part,6_final,0.309,0.000,0.129,,0,414540,runs/kdbf_part-extracted-timing.rst
kdbf_part-7,kdbf_part,signoff,0.100,,0.106,,0,414540,runs/kdbf_part-extracted-timing.rst
kdbf_part-8,kdbf_part,3_place,0.556,0.000,-0.618,,,383586,runs/kdbf_part-routed-signoff.rst
kdbf_part-8,kdbf_part,4_cts,0.467,0.000,0.150,,,403604,runs/kdbf_part-routed-signoff.rst
kdbf_part-8,kdbf_part,5_1_global_route,0.403,0.000,0.148,405,,407032,runs/kdbf_part-routed-signoff.rst
kdbf_part-8,kdbf_part,6_final,0.298,0.000,0.121,,0,407079,runs/kdbf_part-routed-signoff.rst
kdbf_part-9,kdbf_part,3_place,0.545,0.000,-0.474,,,384308,runs/kdbf_part-routed-signoff.rst
kdbf_part-9,kdbf_part,4_cts,0.476,0.000,0.150,,,402897,runs/kdbf_part-routed-signoff.rst
kdbf_part-9,kdbf_part,5_1_global_route,0.419,0.000,0.150,23,,405411,runs/kdbf_part-routed-signoff.rst
kdbf_part-9,kdbf_part,6_final,0.441,0.000,0.133,,0,405471,runs/kdbf_part-routed-signoff.rst
kdbf_part-9,kdbf_part,signoff,0.036,,0.101,,0,405470,runs/kdbf_part-routed-signoff.rst
kdbf_part-10,kdbf_part,6_final,0.296,0.000,0.109,,0,406727,runs/kdbf_part-routed-signoff.rst
kdbf_part-10,kdbf_part,signoff,-0.019,-0.019,0.080,,0,406730,runs/kdbf_part-routed-signoff.rst
kdbf_part-11,kdbf_part,6_final,0.092,0.000,0.107,,0,406776,runs/kdbf_part-routed-signoff.rst
kdbf_part-11,kdbf_part,signoff,0.058,,0.080,,0,406780,runs/kdbf_part-routed-signoff.rst
kdbf_part-12,kdbf_part,3_place,-0.901,-67.646,-0.520,,,381209,runs/kdbf_part-routed-signoff.rst
kdbf_part-12,kdbf_part,4_cts,0.422,0.000,0.150,,,395325,runs/kdbf_part-routed-signoff.rst
kdbf_part-12,kdbf_part,5_1_global_route,0.353,0.000,0.146,8,,397027,runs/kdbf_part-routed-signoff.rst
kdbf_part-12,kdbf_part,6_final,0.150,0.000,0.114,,0,397201,runs/kdbf_part-routed-signoff.rst
kdbf_part-12,kdbf_part,signoff,0.223,,0.115,,0,397200,runs/kdbf_part-routed-signoff.rst
kdbf-route-1,kdbf,3_place,0.432,0.000,-0.209,,,698078,runs/kdbf-route.rst
kdbf-route-1,kdbf,4_cts,0.491,0.000,0.050,,,770942,runs/kdbf-route.rst
kdbf-route-1,kdbf,5_1_global_route,0.370,0.000,0.067,1500,,779873,runs/kdbf-route.rst
kdbf-route-2,kdbf,3_place,0.611,0.000,-0.212,,,,runs/kdbf-route.rst
kdbf-route-2,kdbf,5_1_global_route,0.103,0.000,0.074,339,,,runs/kdbf-route.rst
kdbf-route-3,kdbf,5_1_global_route,-0.133,0.000,0.073,4,,,runs/kdbf-route.rst
kdbf-route-3,kdbf,6_final,0.293,0.000,-0.020,,0,,runs/kdbf-route.rst
kdbf-route-4,kdbf,3_place,0.662,0.000,-0.209,,,701048,runs/kdbf-route.rst
kdbf-route-4,kdbf,4_cts,0.289,0.000,0.050,,,777360,runs/kdbf-route.rst
kdbf-route-4,kdbf,5_1_global_route,0.167,0.000,0.065,0,,783979,runs/kdbf-route.rst
kdbf-route-4,kdbf,6_final,0.204,0.000,0.090,,0,,runs/kdbf-route.rst
kdbf-route-5,kdbf,6_final,0.150,0.000,0.088,,0,,runs/kdbf-route.rst
kdbf-route-6,kdbf,4_cts,0.338,0.000,0.051,,,,runs/kdbf-route.rst
kdbf-route-6,kdbf,5_1_global_route,0.319,0.000,0.065,1,,,runs/kdbf-route.rst
kdbf-route-6,kdbf,6_final,0.358,0.000,0.078,,0,,runs/kdbf-route.rst
kdbf-route-7,kdbf,4_cts,0.166,0.000,0.050,,,,runs/kdbf-route.rst
kdbf-route-7,kdbf,5_1_global_route,-0.347,,0.057,,,,runs/kdbf-route.rst
kdbf-route-7,kdbf,6_final,0.361,0.000,0.051,,0,,runs/kdbf-route.rst
kdbf-route-8,kdbf,4_cts,0.170,0.000,0.050,,,,runs/kdbf-route.rst
kdbf-route-8,kdbf,5_1_global_route,-0.161,,0.057,9,,,runs/kdbf-route.rst
kdbf-route-8,kdbf,6_final,0.351,0.000,0.061,,0,,runs/kdbf-route.rst
kdbf-route-9,kdbf,3_place,0.368,0.000,-0.211,,,,runs/kdbf-route.rst
kdbf-route-9,kdbf,4_cts,0.604,0.000,0.050,,,,runs/kdbf-route.rst
kdbf-route-9,kdbf,5_1_global_route,0.353,0.000,0.052,4,,,runs/kdbf-route.rst
kdbf-route-9,kdbf,6_final,0.363,0.000,0.056,,0,,runs/kdbf-route.rst
kdbf-signoff-1,kdbf,signoff,,,,,,,runs/kdbf-signoff.rst
kdbf-signoff-2,kdbf,signoff,0.625,,0.098,,0,788610,runs/kdbf-signoff.rst
kdbf-signoff-3,kdbf,signoff,0.625,,0.098,,0,788614,runs/kdbf-signoff.rst
kdbf_part-13,kdbf_part,3_place,-1.050,-28.112,-0.536,,,382601,runs/kdbf_part-outline.rst
kdbf_part-13,kdbf_part,4_cts,0.360,0.000,0.150,,,399311,runs/kdbf_part-outline.rst
kdbf_part-13,kdbf_part,5_1_global_route,0.397,0.000,0.147,359,,400990,runs/kdbf_part-outline.rst
kdbf_part-14,kdbf_part,3_place,0.542,0.000,-0.527,,,381224,runs/kdbf_part-outline.rst
kdbf_part-14,kdbf_part,4_cts,0.423,0.000,0.150,,,399805,runs/kdbf_part-outline.rst
kdbf_part-14,kdbf_part,5_1_global_route,0.319,0.000,0.150,280,,401810,runs/kdbf_part-outline.rst
kdbf_part-15,kdbf_part,3_place,0.544,0.000,-0.535,,,380964,runs/kdbf_part-outline.rst
kdbf_part-15,kdbf_part,4_cts,0.420,0.000,0.150,,,399384,runs/kdbf_part-outline.rst
kdbf_part-15,kdbf_part,5_1_global_route,0.124,0.000,0.117,550,,401275,runs/kdbf_part-outline.rst
kdbf_part-16,kdbf_part,3_place,-0.532,-8.429,0.016,,,380826,runs/kdbf_part-outline.rst
kdbf_part-16,kdbf_part,4_cts,-0.661,-13.712,0.149,,,398014,runs/kdbf_part-outline.rst
kdbf_part-16,kdbf_part,5_1_global_route,-0.633,-11.114,0.143,175,,400523,runs/kdbf_part-outline.rst
kdbf_part-17,kdbf_part,3_place,-0.114,-1.079,-0.562,,,381438,runs/kdbf_part-outline.rst
kdbf_part-17,kdbf_part,4_cts,0.441,0.000,0.150,,,399614,runs/kdbf_part-outline.rst
kdbf_part-17,kdbf_part,5_1_global_route,0.304,0.000,0.147,502,,401908,runs/kdbf_part-outline.rst
kdbf_part-18,kdbf_part,3_place,0.541,0.000,-0.496,,,381762,runs/kdbf_part-outline.rst
kdbf_part-18,kdbf_part,4_cts,0.402,0.000,0.150,,,400716,runs/kdbf_part-outline.rst
kdbf_part-18,kdbf_part,5_1_global_route,0.356,0.000,0.125,16,,403720,runs/kdbf_part-outline.rst
kdbf_part-19,kdbf_part,3_place,0.541,0.000,-0.541,,,380824,runs/kdbf_part-outline.rst
kdbf_part-19,kdbf_part,4_cts,0.381,0.000,0.150,,,399017,runs/kdbf_part-outline.rst
kdbf_part-19,kdbf_part,5_1_global_route,0.379,0.000,0.126,7,,400692,runs/kdbf_part-outline.rst
kdbf_part-20,kdbf_part,3_place,0.544,0.000,-0.530,,,380445,runs/kdbf_part-outline.rst
kdbf_part-20,kdbf_part,4_cts,0.525,0.000,0.150,,,399745,runs/kdbf_part-outline.rst
kdbf_part-20,kdbf_part,5_1_global_route,0.386,0.000,0.064,15,,401940,runs/kdbf_part-outline.rst
kdbf_part-21,kdbf_part,5_1_global_route,0.457,0.000,0.149,8,,402038,runs/kdbf_part-outline.rst
kdbf_part-21,kdbf_part,6_final,0.143,0.000,0.124,,0,402360,runs/kdbf_part-outline.rst
kdbf_part-22,kdbf_part,5_1_global_route,0.532,0.000,0.146,6,,402062,runs/kdbf_part-outline.rst
kdbf_part-23,kdbf_part,3_place,-0.314,-6.351,-0.521,,,381147,runs/kdbf_part-outline.rst
kdbf_part-23,kdbf_part,4_cts,0.451,0.000,0.150,,,400578,runs/kdbf_part-outline.rst
kdbf_part-23,kdbf_part,5_1_global_route,0.374,0.000,0.147,3,,403105,runs/kdbf_part-outline.rst
kdbf_part-24,kdbf_part,3_place,-2.024,-166.589,-0.045,,,381652,runs/kdbf_part-outline.rst
kdbf_part-24,kdbf_part,4_cts,0.438,0.000,0.150,,,398959,runs/kdbf_part-outline.rst
kdbf_part-24,kdbf_part,5_1_global_route,0.466,0.000,0.113,3,,402427,runs/kdbf_part-outline.rst
kdbf_part-25,kdbf_part,3_place,-0.565,-15.038,-0.042,,,380677,runs/kdbf_part-outline.rst
kdbf_part-25,kdbf_part,4_cts,-0.650,-18.015,0.150,,,399718,runs/kdbf_part-outline.rst
kdbf_part-25,kdbf_part,5_1_global_route,-0.515,-14.256,0.131,5,,402389,runs/kdbf_part-outline.rst
kdbf_part-26,kdbf_part,3_place,0.540,0.000,-0.141,,,380830,runs/kdbf_part-outline.rst
kdbf_part-26,kdbf_part,4_cts,0.434,0.000,0.150,,,399065,runs/kdbf_part-outline.rst
kdbf_part-26,kdbf_part,5_1_global_route,0.457,0.000,0.067,8,,402298,runs/kdbf_part-outline.rst
kdbf_part-27,kdbf_part,3_place,0.539,0.000,-0.136,,,382603,runs/kdbf_part-outline.rst
kdbf_part-27,kdbf_part,4_cts,0.502,0.000,0.150,,,400728,runs/kdbf_part-outline.rst
kdbf_part-27,kdbf_part,5_1_global_route,0.463,0.000,0.149,4,,403688,runs/kdbf_part-outline.rst
kdbf_part-28,kdbf_part,3_place,-0.575,-5.752,-0.066,,,383082,runs/kdbf_part-outline.rst
kdbf_part-28,kdbf_part,4_cts,0.408,0.000,0.150,,,399861,runs/kdbf_part-outline.rst
kdbf_part-28,kdbf_part,5_1_global_route,0.403,0.000,0.148,3,,403258,runs/kdbf_part-outline.rst
kdbf_part-29,kdbf_part,3_place,0.536,0.000,-0.062,,,381828,runs/kdbf_part-outline.rst
kdbf_part-29,kdbf_part,4_cts,0.529,0.000,0.150,,,398359,runs/kdbf_part-outline.rst
kdbf_part-29,kdbf_part,5_1_global_route,0.512,0.000,0.148,40,,400277,runs/kdbf_part-outline.rst
kdbf_part-30,kdbf_part,3_place,-0.887,-33.545,-0.128,,,383207,runs/kdbf_part-outline.rst
kdbf_part-30,kdbf_part,4_cts,0.400,0.000,0.150,,,401229,runs/kdbf_part-outline.rst
kdbf_part-30,kdbf_part,5_1_global_route,0.306,0.000,0.041,3,,404814,runs/kdbf_part-outline.rst
kdbf_part-30,kdbf_part,6_final,0.104,0.000,0.061,,0,404929,runs/kdbf_part-outline.rst
kdbf_part-30,kdbf_part,signoff,0.095,,0.089,,0,404930,runs/kdbf_part-outline.rst
kdbf_part-31,kdbf_part,3_place,0.539,0.000,-0.106,,,381136,runs/kdbf_part-outline.rst
kdbf_part-31,kdbf_part,4_cts,0.399,0.000,0.150,,,399239,runs/kdbf_part-outline.rst
kdbf_part-31,kdbf_part,5_1_global_route,0.271,0.000,0.026,5,,403058,runs/kdbf_part-outline.rst
kdbf_part-31,kdbf_part,6_final,0.085,0.000,0.125,,0,403327,runs/kdbf_part-outline.rst
kdbf_part-31,kdbf_part,signoff,0.134,,0.134,,0,403330,runs/kdbf_part-outline.rst
kdbf_part-32,kdbf_part,3_place,-0.435,-35.533,-0.044,,,382192,runs/kdbf_part-outline.rst
kdbf_part-32,kdbf_part,4_cts,0.481,0.000,0.150,,,399874,runs/kdbf_part-outline.rst
kdbf_part-32,kdbf_part,5_1_global_route,0.423,0.000,0.150,3,,402615,runs/kdbf_part-outline.rst
kdbf_part-33,kdbf_part,5_1_global_route,0.087,0.000,0.086,579,,402748,runs/kdbf_part-outline.rst
kdbf_part-34,kdbf_part,6_final,0.292,0.000,0.117,,0,401650,runs/kdbf_part-outline.rst
kdbf_part-34,kdbf_part,signoff,0.375,,0.129,,,,runs/kdbf_part-outline.rst
kdbf_part-35,kdbf_part,3_place,-1.437,,-0.200,,,,runs/kdbf_part-outline.rst
kdbf_part-35,kdbf_part,6_final,-1.542,-88.045,0.110,,0,409895,runs/kdbf_part-outline.rst
kdbf_part-36,kdbf_part,3_place,0.541,0.000,-0.196,,,,runs/kdbf_part-outline.rst
kdbf_part-36,kdbf_part,6_final,0.129,0.000,0.097,4,0,408973,runs/kdbf_part-outline.rst
kdbf_part-37,kdbf_part,6_final,0.179,0.000,0.120,3,0,410798,runs/kdbf_part-outline.rst
kdbf_part-38,kdbf_part,6_final,0.146,0.000,0.109,2,0,,runs/kdbf_part-outline.rst
kdbf_part-39,kdbf_part,3_place,0.541,0.000,-0.103,,,,runs/kdbf_part-outline.rst
kdbf_part-39,kdbf_part,4_cts,0.263,0.000,0.151,,,,runs/kdbf_part-outline.rst
kdbf_part-39,kdbf_part,5_1_global_route,0.273,0.000,0.061,7,,,runs/kdbf_part-outline.rst
kdbf_part-39,kdbf_part,6_final,0.164,0.000,0.098,,0,404691,runs/kdbf_part-outline.rst
kdbf_part-40,kdbf_part,5_2_eco,0.301,0.000,0.098,,0,404782,runs/kdbf_part-later-liberty.rst
kdbf_part-40,kdbf_part,6_final,0.301,0.000,0.098,,0,404782,runs/kdbf_part-later-liberty.rst
kdbf-signoff-4,kdbf,signoff,0.693,,0.113,,,786473,runs/kdbf-signoff.rst
kdbf-signoff-5,kdbf,signoff,0.747,,0.076,,0,784069,runs/kdbf-signoff.rst
kdbf_part-39,kdbf_part,signoff,0.230,,0.097,,0,404691,runs/kdbf_part-signoff.rst
kdbf-route-10,kdbf,4_cts,0.043,0.000,0.050,,,,runs/kdbf-phy-interface.rst
kdbf-route-10,kdbf,5_1_global_route,0.168,0.000,0.063,4,,,runs/kdbf-phy-interface.rst
kdbf-route-10,kdbf,6_final,0.344,0.000,0.052,,0,,runs/kdbf-phy-interface.rst
kdbf-route-11,kdbf,6_final,0.336,0.000,0.058,,0,,runs/kdbf-route.rst
kdbf-route-13,kdbf,4_cts,0.364,0.000,0.051,,,,runs/kdbf-route.rst
kdbf-route-13,kdbf,5_1_global_route,-0.282,,0.068,4,,,runs/kdbf-route.rst
kdbf-route-13,kdbf,6_final,0.288,0.000,0.069,,0,,runs/kdbf-route.rst
kdbf-route-14,kdbf,6_final,-2.886,,0.019,,,,runs/kdbf-route.rst
kdbf-route-15,kdbf,3_place,,,,,,,runs/kdbf-route.rst
kdbf_part-40,kdbf_part,signoff,0.278,,0.097,,0,404782,runs/kdbf_part-signoff.rst
kdbf-signoff-6,kdbf,signoff,0.623,,0.096,,0,787094,runs/kdbf-signoff.rst
kdbf_part-41,kdbf_part,5_2_eco,0.286,0.000,0.099,,0,404833,runs/kdbf_part-signoff.rst
kdbf_part-41,kdbf_part,6_final,0.286,0.000,0.099,,0,404833,runs/kdbf_part-signoff.rst
kdbf_part-41,kdbf_part,signoff,0.281,,0.097,,0,404833,runs/kdbf_part-signoff.rst
kdbf-route-17,kdbf,6_final,0.341,,0.072,,0,,runs/kdbf-route.rst
kdbf-route-18,kdbf,3_place,0.579,,-1.309,,,,runs/kdbf-route.rst
kdbf-route-18,kdbf,4_cts,0.418,,0.053,,,,runs/kdbf-route.rst
kdbf-route-18,kdbf,5_1_global_route,0.208,,0.073,4,,,runs/kdbf-route.rst
kdbf-route-18,kdbf,6_final,0.224,0.000,0.073,,0,,runs/kdbf-route.rst
kdbf-signoff-7,kdbf,signoff,0.567,,0.072,,0,789026,runs/kdbf-signoff.rst
kdbf-eco-3,kdbf,6_final,0.224,0.000,0.073,,0,,runs/kdbf-eco.rst
kdbf-signoff-8,kdbf,signoff,0.567,,0.072,,0,789079,runs/kdbf-signoff.rst
kdbf_part-41-rtl-1.1,kdbf_part,signoff,0.281,,0.097,,0,404833,runs/kdbf_part-signoff.rst
kdbf_part-spares-7,kdbf_part,6_final,0.188,0.000,0.103,,0,,runs/spares.rst
kdbf_part-spares-13,kdbf_part,6_final,0.334,0.000,0.123,,0,,runs/spares.rst
kdbf_part-spares-20,kdbf_part,6_final,0.256,0.000,0.117,,0,,runs/spares.rst
kdbf_part-spares-20,kdbf_part,signoff,0.336,,0.114,,0,400050,runs/release-1.2.rst
kdbf-spares-1,kdbf,6_final,0.050,0.000,0.069,,0,,runs/spares.rst
kdbf-spares-2,kdbf,6_final,0.211,0.000,,,0,,runs/spares.rst
kdbf-spares-4,kdbf,6_final,0.243,0.000,0.064,,0,,runs/spares.rst
kdbf-spares-5,kdbf,6_final,0.286,0.000,0.073,,0,,runs/spares.rst
kdbf-eco13-1,kdbf,5_route,,,,,,,runs/kdbf-eco-1.3.rst
kdbf-eco13-2,kdbf,5_route,,,,,107514,,runs/kdbf-eco-1.3.rst
kdbf-eco13-4,kdbf,5_route,,,,,0,,runs/kdbf-eco-1.3.rst
kdbf-eco13-5,kdbf,5_route,,,,,1,,runs/kdbf-eco-1.3.rst
kdbf-eco13-6,kdbf,6_final,0.286,0.000,0.073,,0,,runs/kdbf-eco-1.3.rst
kdbf-eco13-7,kdbf,signoff,0.578,,0.075,,0,812846,runs/kdbf-eco-1.3.rst
kdbf-eco13-8,kdbf,signoff,0.578,,0.075,,0,812846,runs/release-1.3.rst
kdbf_part-release-1.3,kdbf_part,signoff,0.336,,0.114,,0,400050,runs/release-1.3.rst
kdbf_part-14-1,kdbf_part,6_final,0.314,0.000,0.115,,0,399714,runs/release-1.4.rst
kdbf_part-14-2,kdbf_part,6_final,0.347,0.000,0.119,,0,397911,runs/release-1.4.rst
kdbf_part-14-3,kdbf_part,3_place,,,,,,,runs/release-1.4.rst
kdbf_part-14-4,kdbf_part,6_final,0.303,0.000,,,0,,runs/release-1.4.rst
kdbf_part-14-5,kdbf_part,3_place,,,,,,,runs/release-1.4.rst
kdbf_part-14-6,kdbf_part,6_final,0.353,0.000,,,0,400400,runs/release-1.4.rst
kdbf_part-14-7,kdbf_part,signoff,0.325,,0.108,,0,401331,runs/release-1.4.rst
kdbf-14-1,kdbf,6_final,0.307,0.000,0.083,,0,,runs/release-1.4.rst
kdbf-14-2,kdbf,6_final,0.264,0.000,0.054,,0,,runs/release-1.4.rst
kdbf-14-3,kdbf,6_final,0.216,0.000,0.048,,0,,runs/release-1.4.rst
kdbf-14-4,kdbf,signoff,0.647,,0.115,,0,816944,runs/release-1.4.rst
kdbf_part-15-1,kdbf_part,3_place,,,,,,,runs/release-1.5.rst
kdbf_part-15-2,kdbf_part,6_final,0.310,,0.115,,,395700,runs/release-1.5.rst
kdbf_part-15-3,kdbf_part,6_final,0.309,,0.077,,,401900,runs/release-1.5.rst
kdbf_part-15-4,kdbf_part,6_final,0.259,,0.096,,,,runs/release-1.5.rst
kdbf_part-15-5,kdbf_part,6_final,0.123,,0.104,,,,runs/release-1.5.rst
kdbf_part-15-6,kdbf_part,6_final,0.097,,0.094,,,,runs/release-1.5.rst
kdbf_part-15-7,kdbf_part,6_final,0.110,,0.102,,,407900,runs/release-1.5.rst
kdbf_part-15-8,kdbf_part,signoff,0.132,,0.106,,0,402271,runs/release-1.5.rst
kdbf_part-15-9,kdbf_part,6_final,0.108,,0.049,,,401500,runs/release-1.5.rst
kdbf-15-1,kdbf,6_final,0.073,,0.049,,,,runs/release-1.5.rst
kdbf-15-2,kdbf,6_final,,,,,,,runs/release-1.5.rst
kdbf-15-3,kdbf,6_final,,,,,,,runs/release-1.5.rst
kdbf-15-4,kdbf,6_final,,,,,,,runs/release-1.5.rst
kdbf-15-5,kdbf,6_final,,,,,,,runs/release-1.5.rst
kdbf-15-6,kdbf,6_final,,,,,,,runs/release-1.5.rst
kdbf-15-7,kdbf,signoff,,,,,0,,runs/release-1.5.rst
kdbf_part-16-1,kdbf_part,6_final,0.097,0,0.058,,0,,runs/release-1.6.rst
kdbf_part-16-2,kdbf_part,3_place,,,,,,,runs/release-1.6.rst
kdbf_part-16-3,kdbf_part,6_final,0.100,0,,,0,,runs/release-1.6.rst
kdbf_part-16-4,kdbf_part,6_final,0.088,0,0.127,,0,,runs/release-1.6.rst
kdbf_part-16-5,kdbf_part,6_final,0.100,0,0.113,,0,,runs/release-1.6.rst
kdbf_part-16-6,kdbf_part,6_final,0.086,0,0.097,,0,,runs/release-1.6.rst
kdbf_part-16-7,kdbf_part,6_final,0.027,0,0.097,,0,,runs/release-1.6.rst
kdbf_part-16-8,kdbf_part,6_final,0.111,0,0.106,,0,,runs/release-1.6.rst
kdbf-16-1,kdbf,6_final,0.106,0,0.053,,0,,runs/release-1.6.rst
kdbf-16-2,kdbf,5_route,0.039,0,0.052,,200,,runs/release-1.6.rst
kdbf-16-3,kdbf,6_final,0.121,0,0.052,,0,,runs/release-1.6.rst
kdbf-16-4,kdbf,6_final,0.058,0,0.100,,0,,runs/release-1.6.rst
kdbf-16-5,kdbf,6_final,0.076,0,0.090,,0,,runs/release-1.6.rst
kdbf-16-6,kdbf,6_final,0.159,0,0.066,,0,,runs/release-1.6.rst
kdbf-16-7,kdbf,6_final,0.123,0,0.067,,0,,runs/release-1.6.rst
