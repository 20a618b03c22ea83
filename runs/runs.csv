run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-01,2026-12-25,synthesis,-0.226,-80.83,,,,38138,93991
synth-02,2026-12-25,synthesis,-4.148,-8.61,,,,38097,97228
route-01,2026-12-25,detailed route,0.0246,0,0.0048,1316 before reroute,0,,116370
route-02,2026-12-25,ECO,0.0143,0,0.0035,0,0,,
signoff-01,2026-12-25,sign-off,0.0212,0,0.0019,0,0,,121639
ir-01,2026-12-25,ECO (new grid),0.0375,0,0.0020,0,0,,119630
scan-01,2026-12-25,ECO (chains reordered),0.0191,0,0.0032,0,0,40822,115286
signoff-02,2026-12-25,sign-off (stopped),,,,0,,,
signoff-03,2026-12-25,sign-off,0.0166,0,0.0015,0,0,16042,105029
signoff-04,2026-12-25,sign-off,0.0340,0,-0.0009,0,0,15997,104917
signoff-05,2026-12-25,sign-off,0.0298,0,0.0059,0,0,16065,105847
release-1.0,2026-12-25,release,0.0298,0,0.0059,0,0,16065,105847
synth-03,2026-12-26,synthesis,,,,,,,72092
route-03,2026-12-26,ECO,0.0140,0,0.0027,0,0,,91447
route-04,2026-12-26,ECO,0.0225,0,0.0028,0,0,,91693
route-05,2026-12-26,ECO,0.0261,0,0.0064,0,0,,89063
route-06,2026-12-26,ECO,0.0525,0,0.0062,0,0,,
route-07,2026-12-26,ECO,0.0249,0,0.0066,0,0,,89111
signoff-06,2026-12-26,sign-off,0.0192,0,0.0067,0,0,14855,89088
release-1.1,2026-12-26,release,0.0192,0,0.0067,0,0,14855,89088
route-08,2026-12-26,ECO,0.0308,0,0.0074,0,,,
route-09,2026-12-26,ECO,0.0215,0,0.0061,0,,,
route-13,2026-12-26,ECO,0.0243,0,0.0031,0,,,
route-14,2026-12-26,ECO,0.0226,0,0.0033,0,,,
route-15,2026-12-26,ECO,0.0226,0,0.0027,0,0,,
route-16,2026-12-26,ECO,0.0344,0,-0.0006,0,,,
route-18,2026-12-26,ECO,0.0201,0,0.0038,0,,,
route-19,2026-12-26,ECO,0.0400,0,0.0011,0,,,
route-20,2026-12-26,ECO,0.0338,0,0.0007,0,,,
route-21,2026-12-26,ECO,0.0450,0,0.0018,0,0,,
signoff-07,2026-12-26,sign-off,0.0534,0,0.0029,0,0,14807,86651
release-1.2,2026-12-26,release,0.0534,0,0.0029,0,0,14807,86651
eco-01,2026-12-26,ECO sign-off trial,0.0533,0,0.0029,,0,14809,86675
signoff-08,2026-12-26,sign-off,0.0533,0,0.0029,,0,14809,86675
release-1.3,2026-12-26,release,0.0533,0,0.0029,,0,14809,86675
speed-01,2026-12-26,timing of release 1.3 at 833 ps,-0.0215,,0.0029,,,14809,86675
speed-02a,2026-12-26,attempt 1: final (our timer),-0.0185,,,0,,,
speed-02b,2026-12-26,attempt 2: stopped at routing,-0.1042,-6.576,,0,,,
speed-02c,2026-12-26,attempt 3: stopped at the tree,-0.0940,,,,,,
speed-02d,2026-12-26,attempt 4: stopped at the tree,-0.0832,,,,,,
speed-02e,2026-12-26,attempt 5: final (our timer),0.0003,0,0.0017,0,0,,
speed-02f,2026-12-26,sign-off trial of commit 1a30a8a,0.0004,0,0.0022,0,0,14856,89982
speed-02g,2026-12-26,attempt 6: final (OpenSTA),-0.0061,,,0,,,
signoff-09,2026-12-26,sign-off,-0.0044,-0.0044,0.0022,0,0,14921,89582
speed-03a,2026-12-26,S-6 first layout (7f314f4): after the tree (our timer),-0.0322,,,,,,
speed-03b,2026-12-26,S-6 layout of 7e956e0: sign-off slack and power only,0.0200,0,0.0030,0,,,
speed-03c,2026-12-26,kept late selects (5e643cf): after the tree (our timer),0.0156,,,,,,
speed-03d,2026-12-26,kept late selects (5e643cf): final (our timer),0.0019,0,0.0011,0,0,,
signoff-10,2026-12-26,sign-off,0.0272,0,0.0032,0,0,14435,84383
release-1.4,2026-12-27,release run (--release on signoff-10's build),0.0272,0,0.0032,0,0,14435,84383
repairs-01a,2026-12-27,port repairs (95d36da): detailed route (our timer),0.0288,0,0.0005,0,0,,
repairs-01b,2026-12-27,port repairs (95d36da): sign-off without record (same final DEF as signoff-11),0.0280,0,0.0045,0,0,14461,84669
signoff-11,2026-12-27,sign-off (clean checkout of 966def0),0.0280,0,0.0045,0,0,14461,84669
