run,date,commit,netlist,stage,wns_clk_fab_ns,wns_clk_a_ns,wns_clk_b_ns,tns_ns,hold_ns,overflow,drc,area_mm2,utilization_pct
place-01,2026-12-24,uncommitted,a237be8,place,-6.318,-2.677,0.274,-1315.6,0.178,34116,-,5.7226,62.8
place-02,2026-12-24,uncommitted,a237be8,place,-4.593,-2.939,0.178,-2480.7,0.169,37660,-,5.7226,62.6
place-03,2026-12-24,uncommitted,a237be8,place,-4.223,-4.910,0.349,-2351.5,0.132,19621,-,6.5599,50.3
place-04,2026-12-24,uncommitted,a237be8,place,-2.499,-1.869,0.750,-888.1,0.167,4517,-,6.5599,49.2
place-05,2026-12-24,uncommitted,a237be8,place,-3.989,-2.391,1.223,-1685.8,0.171,19615,-,6.7168,48.7
place-06,2026-12-24,uncommitted,a237be8,place,-5.349,-7.211,1.272,-3076.7,0.219,4066,-,6.5599,49.9
place-07,2026-12-24,uncommitted,a237be8,place,-3.038,-1.463,0.799,-625.7,0.177,1547,-,6.8708,44.5
place-08,2026-12-24,uncommitted,464d692,place,-2.411,-1.662,0.882,-590.9,0.175,1834,-,6.8708,44.5
place-09,2026-12-24,uncommitted,464d692,place,-1.125,-2.435,5.932,-155.9,0.172,1716,-,6.8708,43.5
place-10,2026-12-24,uncommitted,464d692,place,-1.468,-5.892,5.919,-5042.1,0.174,21203,-,6.8708,44.1
place-11,2026-12-24,uncommitted,464d692,place,-0.691,-2.622,5.616,-2022.1,0.168,28639,-,6.8708,44.5
place-12,2026-12-24,uncommitted,464d692,place,-3.255,-4.004,6.471,-772.0,0.172,121135,-,6.8708,43.9
place-13,2026-12-24,uncommitted,464d692,place,-1.028,-3.000,5.477,-934.4,0.179,25626,-,6.8708,44.1
place-14,2026-12-24,uncommitted,464d692,place,-1.000,-4.586,2.141,-4603.5,0.176,1999,-,6.8708,43.7
place-15,2026-12-24,uncommitted,464d692,place,-1.425,0.154,1.930,-7.8,0.166,31402,-,6.8708,43.1
place-16,2026-12-24,uncommitted,464d692,place,-0.446,0.254,4.628,-4.8,0.168,38474,-,6.8708,43.8
place-17,2026-12-24,uncommitted,464d692,place,-2.238,0.780,5.794,-433.4,0.199,4193,-,7.1190,42.0
place-18,2026-12-24,uncommitted,464d692,place,-2.197,0.461,5.697,-374.4,0.179,2452,-,7.1190,40.9
place-19,2026-12-24,uncommitted,d94a198,place,-1.494,-1.462,5.342,-143.1,0.105,10540,-,7.1190,33.0
place-20,2026-12-24,uncommitted,d94a198,place,-0.670,-0.424,5.294,-2.2,0.171,15347,-,6.5927,37.4
place-21,2026-12-24,f26bd43,f26bd43,place,-0.677,-0.412,5.828,-14.0,0.175,15255,-,6.5927,38.0
place-22,2026-12-24,c81ba5e,c81ba5e,place,0.589,0.144,5.615,0.0,0.166,13601,-,6.5927,37.5
place-23,2026-12-24,0158905,c81ba5e,place,-0.717,-0.580,5.956,-18.1,0.224,2,-,6.9321,-
route-03,2026-12-24,uncommitted,c81ba5e,route,-2.928,-1.033,6.906,-214.3,0.195,141,0,7.1190,-
route-04,2026-12-24,dfdc97a,c81ba5e,route,0.155,1.073,7.040,0.0,0.138,688,0,7.1190,35.5
route-05,2026-12-24,6093499,c81ba5e,route,0.155,1.073,7.040,0.0,0.138,699,0,7.1190,35.5
route-06,2026-12-24,uncommitted,c81ba5e,global route,0.057,0.038,6.937,0.0,-,696,-,-,-
route-07,2026-12-24,uncommitted,c81ba5e,detailed route (stopped),0.337,0.301,6.882,0.0,0.185,1005,-,7.1190,-
route-08,2026-12-24,uncommitted,c81ba5e,detailed route (stopped),0.523,0.084,6.939,0.0,0.114,10285,93671,7.1190,-
route-09,2026-12-24,uncommitted,c81ba5e,cts (stopped),0.343,-0.968,5.751,-14.6,0.367,-,-,7.1190,-
route-10,2026-12-24,uncommitted,c81ba5e,route,-3.516,-0.388,5.601,-190.0,0.252,1310,0,7.1190,35.5
route-11,2026-12-24,uncommitted,c81ba5e,route,-7.451,-0.752,5.466,-504.6,0.252,1350,0,7.1190,-
route-12,2026-12-24,509bb1e,c81ba5e,route,-3.179,-0.302,5.780,-58.1,0.193,2272,0,7.1190,35.5
route-13,2026-12-24,uncommitted,c81ba5e,detailed route (stopped),-1.062,0.500,5.904,-1.1,0.182,6693,7285,7.1190,-
place-24,2026-12-25,uncommitted,c81ba5e,place,-,-,-,-,-,20899,-,5.8132,-
place-25,2026-12-25,uncommitted,c81ba5e,place,-,-,-,-,-,19567,-,5.8132,-
place-26,2026-12-25,uncommitted,c81ba5e,place,-1.803,-6.053,5.629,-40.9,0.229,3931,-,5.9960,-
place-27,2026-12-25,uncommitted,c81ba5e,place,-,-,-,-,-,10933,-,5.9960,-
place-28,2026-12-25,uncommitted,c81ba5e,place,-3.249,-5.008,3.567,-88.6,0.209,4988,-,6.1274,-
place-29,2026-12-25,uncommitted,c81ba5e,place,-2.131,-8.413,4.887,-283.5,0.160,3483,-,6.1049,-
place-30,2026-12-25,uncommitted,c81ba5e,place,-4.196,-0.592,4.194,-80.3,0.211,2331,-,6.1156,43.9
place-31,2026-12-25,uncommitted,c81ba5e,place,-7.836,0.017,4.130,-153.6,0.298,17525,-,6.1156,-
place-32,2026-12-25,uncommitted,db79ce8,place,-2.343,-0.309,6.507,-483.5,0.169,4362,-,6.1156,-
place-33,2026-12-25,uncommitted,db79ce8,place,-1.832,0.694,4.069,-321.8,0.158,3569,-,6.0566,-
place-34,2026-12-25,uncommitted,db79ce8,place,-2.589,0.106,4.261,-193.7,0.195,2829,-,6.1156,-
place-35,2026-12-25,uncommitted,db79ce8,place,-1.139,-1.020,5.363,-4.3,-,2573,-,6.1156,44.5
route-14,2026-12-25,uncommitted,c81ba5e,cts timing; route failed,-1.113,0.647,6.014,-137.1,0.169,3298,1147,6.1156,-
route-15,2026-12-25,uncommitted,db79ce8,cts timing; detailed route stopped,0.293,0.768,5.612,0.0,0.169,7824,83967,6.1156,-
route-16,2026-12-25,uncommitted,db79ce8,cts timing; route failed,0.340,0.860,4.485,0.0,0.161,3589,11,6.1156,-
route-17,2026-12-25,uncommitted,db79ce8,cts timing; detailed route stopped,-0.402,-1.311,4.240,-5.5,0.182,3902,1268,6.1156,-
route-18,2026-12-25,uncommitted,c81ba5e,route,-3.565,-0.969,5.790,-323.8,0.047,2068,0,7.1190,-
eco-01,2026-12-25,uncommitted,c81ba5e,eco,-3.264,-1.674,5.784,-31.5,0.090,-,0,7.1190,-
eco-02,2026-12-25,uncommitted,c81ba5e,eco (stopped),-,-,-,-,-,-,2,7.1190,-
route-19,2026-12-25,uncommitted,c81ba5e,route (stopped),-,-,-,-,-,-,2,7.1190,-
eco-03,2026-12-25,6d898f6,c81ba5e,eco (stopped),-,-,-,-,-,-,0,7.1190,-
eco-04,2026-12-25,9f6f95a,c81ba5e,eco (stopped),-,-,-,-,-,-,0,7.1190,-
route-20,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,-3.767,-1.064,5.238,-62.4,-,7219,14376,6.1156,-
route-21,2026-12-25,uncommitted,1d766de,cts timing; route stopped,-0.980,-1.291,5.218,-155.0,-,1536,60,6.4447,-
route-22,2026-12-25,uncommitted,1d766de,cts timing; route stopped,-8.800,-2.584,5.548,-2654.6,0.051,1772,681,6.4447,40.6
route-23,2026-12-25,e1d9634,1d766de,cts timing; route failed,-8.800,-2.584,5.548,-2654.6,0.051,1717,226,6.4447,40.6
route-24,2026-12-25,198765f,1d766de,cts timing; route failed (84 markers),-1.057,-0.381,3.908,-22.8,0.058,776,84,6.4447,40.6
route-25,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,0.171,-2.963,1.940,-278.2,0.053,1927,-,6.5962,-
route-26,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,-0.451,-2.272,4.032,-1110.1,0.054,21996,-,6.6575,-
route-27,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,-0.821,-1.229,4.767,-43.7,0.054,3162,-,6.4447,-
route-28,2026-12-25,uncommitted,1d766de,final (repair stage run by hand),-4.180,-4.740,4.014,-1192.8,0.051,360,0,6.4447,43.2
route-29,2026-12-25,32d758b,1d766de,final (make signoff from an empty build),-4.201,-4.740,4.015,-1196.6,0.012,360,0,6.4447,43.2
route-30,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,-0.817,-0.619,1.895,-124.6,0.047,549,-,6.5962,-
route-31,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,-1.019,-1.391,5.218,-664.4,0.051,882,-,6.7287,-
route-32,2026-12-25,uncommitted,1d766de,cts timing; detailed route stopped,-0.608,-2.228,5.518,-341.2,0.060,766,-,6.4447,-
route-33,2026-12-25,ceac828,1d766de,final (stage after routing run again without the limit round),-3.871,-0.043,3.868,-221.9,0.049,225,0,6.4447,43.5
route-34,2026-12-25,ceac828,1d766de,final (make signoff from an empty build),-3.871,-0.043,3.868,-221.9,0.049,225,0,6.4447,43.5
route-35,2026-12-25,uncommitted,1d766de,final (route-34's placement with a clock skew bound of 0.4 ns),-3.688,-0.034,4.105,-146.1,-0.011,234,0,6.4447,-
route-36,2026-12-25,uncommitted,uncommitted,routed at four threads (walk flag; compare and hold borders kept); stopped in the stage after routing,-2.001,-2.317,3.712,-1182.6,0.056,543,-,6.4447,-
route-37,2026-12-25,4f49dca,2012452,routed (walk flag; hold borders kept); stopped in the stage after routing,-2.419,-1.990,3.478,-1001.0,0.065,451,-,6.4447,-
route-38,2026-12-25,6f27474,1d766de,final (make signoff from an empty build; sign-off stopped after slack and electrical),-3.688,-0.034,4.105,-146.1,0.007,234,0,6.4447,43.4
route-39,2026-12-25,uncommitted,1d766de,final (route-35's placement with a clock slew aim of 0.15 ns),-3.233,-0.124,4.117,-101.5,0.060,209,0,6.4447,43.5
route-40,2026-12-25,9a40b80,1d766de,final (make signoff from an empty build),-3.233,-0.124,4.117,-101.5,0.060,209,0,6.4447,43.5
mend-01,2026-12-26,uncommitted,1d766de,last repair stage on route-40's routed design (registers sized too; stopped in routing),-,-,-,-,-,-,-,6.4447,-
mend-02,2026-12-26,uncommitted,1d766de,last repair stage on route-40's routed design (holes only),-3.208,-0.111,4.117,-99.2,0.060,-,0,6.4447,-
mend-03,2026-12-26,uncommitted,1d766de,last repair stage on route-40's routed design (load round and holes),-3.208,-,-,-,0.060,-,0,6.4447,-
mend-04,2026-12-26,8cd6518,1d766de,last repair stage on route-40's routed design (load and reset rounds and holes),-3.215,-0.111,4.117,-102.2,0.060,-,0,6.4447,-
route-41,2026-12-26,b9f57e4,1d766de,make signoff from an empty build; stopped in the stage after routing by a command meant for another run,-,-,-,-,-,-,-,6.4447,-
route-42,2026-12-26,uncommitted,1d766de,make signoff in a scratch copy with mend-03's stage; stopped in routing,-,-,-,-,-,-,-,6.4447,-
route-43,2026-12-26,1b68f7e,1d766de,final (make signoff from an empty build),-3.240,-0.123,4.117,-104.8,0.060,209,0,6.4447,43.5
route-44,2026-12-26,ddd8b25,1d766de,final (release run of release 1.0: make signoff from an empty build),-3.240,-0.123,4.117,-104.8,0.060,209,0,6.4447,43.5
mend-05,2026-12-26,uncommitted,1d766de,last repair stage with a slew round without a room check on route-44's routed design; stopped in routing (577 nets routed again),-,-,-,-,-,-,-,6.4447,-
mend-06,2026-12-26,ea4de2c,1d766de,last repair stage with a slew round sizing in the row's room on route-44's routed design; stopped in routing (189 nets routed again),-,-,-,-,-,-,-,6.4447,-
route-45,2026-12-26,15c723e,1d766de,route-44's tree step routed with a 30% slew and 20% load margin on the global routes; detailed route stopped,-,-,-,-,-,214,-,6.4447,-
place-36,2026-12-26,uncommitted,uncommitted,place (U fabric region; platform wire values),0.229,0.816,6.028,0.0,0.135,589,-,6.4447,-
grt-01,2026-12-26,uncommitted,uncommitted,global route of place-36,-1.338,-0.828,3.511,-136.5,0.075,4658,-,6.4447,-
place-37,2026-12-26,uncommitted,uncommitted,place (U fabric region; crossing area 230 um),-1.336,0.643,5.283,-67.0,0.135,3835,-,6.2451,-
place-38,2026-12-26,uncommitted,uncommitted,place (U fabric region; fitted wire values),-0.570,-0.174,3.994,-16.0,0.136,1671,-,6.4447,-
grt-02,2026-12-26,uncommitted,uncommitted,global route of place-38; legalization failed (9220 sites short in the fast fences),-,-,-,-,-,-,-,6.4447,-
place-39,2026-12-26,uncommitted,uncommitted,place (fabric in gap and corridor; hold block 140 um from the checker column),-2.841,-0.611,4.594,-456.5,0.136,6136,-,6.1400,-
place-40,2026-12-26,uncommitted,34f276f,place (U fabric region; fast fences 30 um from the rings),-1.170,-1.710,4.729,-21.9,0.158,8657,-,6.4447,-
grt-03,2026-12-26,uncommitted,34f276f,global route of place-40,-2.328,-1.853,3.210,-292.9,0.035,21254,-,6.4447,-
place-41,2026-12-26,uncommitted,34f276f,place (compare gap 400 um holding the fabric region),-2.121,-2.984,1.727,-332.0,0.149,11278,-,6.5601,-
place-42,2026-12-26,uncommitted,34f276f,place (U fabric region; fast band 520 um),-1.187,-0.932,1.750,-78.5,0.138,1636,-,6.5204,-
grt-04,2026-12-26,uncommitted,34f276f,global route of place-42,-3.090,-1.953,1.095,-92.6,0.063,4091,-,6.5204,-
place-43,2026-12-26,uncommitted,34f276f,place (hold logic in the crossing area on its own),-8.383,-0.174,4.938,-1264.0,0.136,1924,-,6.5204,-
grt-05,2026-12-26,uncommitted,34f276f,global route of place-43,-3.369,-0.552,0.648,-425.6,-0.133,14621,-,6.5204,-
place-44,2026-12-26,uncommitted,34f276f,place (ring columns side by side; fabric area; checker column R0),-0.736,0.259,4.020,-9.6,0.135,1861,-,6.4293,-
grt-06,2026-12-26,uncommitted,34f276f,global route of place-44,-1.306,0.061,2.152,-9.4,0.059,4031,-,6.4293,-
place-45,2026-12-26,uncommitted,34f276f,place (ring columns side by side; fabric area; checker column MY),-0.651,-0.422,5.597,-13.1,0.137,717,-,6.4293,-
grt-07,2026-12-26,uncommitted,34f276f,global route of place-45,-0.532,-0.441,3.521,-7.2,0.063,1087,-,6.4293,-
place-46,2026-12-26,uncommitted,34f276f,place (as place-45; hold strips 170 um; fabric area 500 um),-1.264,-2.488,4.974,-76.5,0.138,374,-,6.5914,-
grt-08,2026-12-26,uncommitted,34f276f,global route of place-46,-1.577,-0.790,1.847,-34.2,0.091,891,-,6.5914,-
place-47,2026-12-26,uncommitted,34f276f,place (as place-46; fabric area 440 um),-0.458,-2.470,5.191,-6.6,0.136,283,-,6.5164,-
grt-09,2026-12-26,uncommitted,34f276f,global route of place-47,-0.694,-0.180,2.788,-5.2,0.064,816,-,6.5164,-
place-48,2026-12-26,uncommitted,34f276f,place (as place-47; checker FIFO words in the fabric region),-0.486,-0.046,5.550,-6.9,0.138,104,-,6.5164,-
grt-10,2026-12-26,uncommitted,34f276f,global route of place-48,-1.322,-2.477,3.194,-62.3,0.053,713,-,6.5164,-
place-49,2026-12-26,uncommitted,34f276f,place (as place-48; pending count in the fabric region; the placement of commit f57c0c5),-0.650,-0.757,4.431,-19.6,0.139,248,-,6.5164,-
cts-11,2026-12-26,uncommitted,34f276f,tree step on place-49 with a skew bound of 0.6 ns (trees of 18 to 26 levels as with 0.4 ns),-,-,-,-,-,-,-,6.5164,-
cts-12,2026-12-26,uncommitted,34f276f,tree step on place-49 with a skew bound of 1.0 ns (trees of 18 to 26 levels as with 0.4 ns),-,-,-,-,-,-,-,6.5164,-
cts-13,2026-12-26,uncommitted,34f276f,tree step on place-49 with clock wire estimates of met4 (trees of 18 to 26 levels),0.119,0.079,4.634,0.0,0.053,-,-,6.5164,-
cts-14,2026-12-26,uncommitted,34f276f,tree step on place-49 with clock wire estimates of met5 (trees of 18 to 26 levels),0.119,0.079,4.634,0.0,0.053,-,-,6.5164,-
cts-15,2026-12-26,uncommitted,34f276f,tree step on place-49 without a slew aim at the leaves (11 to 18 levels),0.172,0.329,5.687,0.0,0.053,-,-,6.5164,-
cts-16,2026-12-26,uncommitted,34f276f,tree step on place-49 with leaf clusters of 40 (10 to 12 levels),0.328,0.291,5.671,0.0,0.055,-,-,6.5164,-
cts-17,2026-12-26,uncommitted,34f276f,tree step on place-49 with buffers every 600 um (20 to 29 levels),0.017,0.143,4.646,0.0,0.050,-,-,6.5164,-
cts-18,2026-12-26,uncommitted,34f276f,tree step on place-49 with leaf clusters of 32 (10 to 12 levels),0.328,0.291,5.671,0.0,0.055,-,-,6.5164,-
cts-19,2026-12-26,uncommitted,34f276f,tree step on place-49 with leaf clusters of 30 (10 to 12 levels),0.328,0.291,5.671,0.0,0.055,-,-,6.5164,-
grt-11,2026-12-26,uncommitted,34f276f,global route of place-49 with leaf clusters of 24,-1.153,-0.121,3.653,-50.1,0.065,1054,-,6.5164,-
grt-12,2026-12-26,uncommitted,34f276f,global route of place-49 with leaf clusters of 30 (the settings of commit f57c0c5),-0.951,-0.352,3.115,-20.2,0.073,1408,-,6.5164,-
place-50,2026-12-26,uncommitted,34f276f,place (as place-49; fabric region 100 um from the hold block),-4.822,-3.293,4.119,-191.6,0.138,899,-,6.5164,-
grt-13,2026-12-26,uncommitted,34f276f,global route of place-50,-2.026,-0.327,1.372,-79.9,-0.014,6995,-,6.5164,-
route-46,2026-12-26,uncommitted,34f276f,detailed route of grt-09; stopped after 14 passes at 649 violations,-,-,-,-,-,-,649,6.5164,-
place-51,2026-12-26,uncommitted,34f276f,place (outline within the bound: 3952.78 x 1893.12 um box of 7.483 mm2; fast band 500 um; ring channel 110 um; fabric area 380 um; release strip 160 um),-1.276,-2.525,3.071,-15.9,0.137,923,-,6.3155,-
grt-14,2026-12-26,uncommitted,34f276f,global route of place-51,-0.522,-0.485,3.034,-9.4,0.077,1629,-,6.3155,-
route-47,2026-12-26,f57c0c5,8192b7b,make signoff from an empty build (stages as place-49 and grt-12); detailed routing stopped its first call at 3044 violations and the run was stopped in its second,-,-,-,-,-,1408,8776,6.5164,-
route-49,2026-12-26,9342e54,8192b7b,make signoff from an empty build with every fabric cell padded by a site and the region 80 um below the clock and reset controller; stopped in detailed routing,-8.771,0.266,3.285,-383.4,0.069,6384,-,6.5164,-
rcfit-01,2026-12-26,uncommitted,1d766de,timer session on route-44's final database: wire estimates at placement and on global routes against the extraction (runs/rc_fit.rst),-3.240,-,-,-,-,-,-,6.4447,-
route-48,2026-12-26,1952927,8192b7b,make signoff from an empty build at six threads (stages as place-47 and grt-09); detailed routing ended its calls at 552 and 1191 violations and the routing stage at 764 markers and 152 antenna violations; its extraction refused the layout (677 faults) and the run stopped,-,-,-,-,-,816,764,6.5164,-
grt-15,2026-12-27,uncommitted,59ddac3,global route with the floorplan files of release 1.0 (ddd8b25) at six threads,-3.519,-1.475,4.515,-175.9,0.077,175,-,6.4447,-
route-50,2026-12-27,f640576,f640576,make signoff from an empty build at eight threads (floorplan of release 1.0); its global routes (grt-16) overflowed by 1183 tracks (up to 228% at the south hold strip's west end); stopped in detailed routing,-4.850,-4.345,4.159,-319.6,0.041,1183,-,6.4447,-
route-51,2026-12-27,22c9ffd,f640576,make signoff from an empty build at six threads; global routes as route-50; stopped in detailed routing,-4.850,-4.345,4.159,-319.6,0.041,1183,-,6.4447,-
route-52,2026-12-27,335d1b7,f640576,make signoff from an empty build at six threads with hold strips of 170 um; stopped in detailed routing for an RTL change,-3.064,-1.912,5.050,-1267.8,0.043,159,-,6.5986,-
route-54,2026-12-27,5d87a84,20eeb7f,make signoff from an empty build at six threads with hold strips of 130 um (trial beside route-53); stopped after global routing,-3.087,-3.046,-,-119.3,-,1080,-,6.4447,-
route-53,2026-12-27,20eeb7f,20eeb7f,make signoff from an empty build at six threads (hold strips of 170 um); global routes as given; detailed routing ended at 77 violations and the router's closing step at 12 markers with 120 antenna violations; extraction refused 14 shorts and the run stopped,-2.986,-1.465,3.948,-1700.8,0.057,255,12,6.5986,-
route-55,2026-12-27,336c743,20eeb7f,make signoff from an empty build at eight threads with four further starts of detailed routing on other seeds; they took 102 violations to 101 and the run was stopped,-2.986,-1.465,3.948,-1700.8,0.057,255,-,6.5986,-
route-56,2026-12-27,336c743,20eeb7f,as route-55 at six threads (the same global routes and violations); stopped,-2.986,-1.465,3.948,-1700.8,0.057,255,-,6.5986,-
route-57,2026-12-27,c8a0d05+7d67fad,20eeb7f,final (make signoff from an empty build at eight threads with the ring-channel mouths kept free; stopped in the last repair stage and continued from it with 7d67fad; signoff-09),-1.911,-3.491,3.075,-42.9,0.052,33,0,6.5986,44.1
route-58,2026-12-27,4a46608,99dc84c,make final at seven threads from an empty build (RTL with the crossing clear; one reset tree a synchronizer); figures at global routing; stopped in detailed routing,-4.627,-2.818,3.899,-,-0.013,135,-,6.5986,-
route-59,2026-12-27,4a46608,99dc84c,route-58's stages to the tree step then global routing with setup repair (ROUTE_REPAIR_SETUP = 1 on the command line); figures at global routing; detailed routing stood at 404 to 1814 violations after 18 iterations and was stopped,-2.106,-2.125,3.858,-,-0.011,113,-,6.5986,-
route-60,2026-12-27,uncommitted,99dc84c,every clk_fab register of the crossings in the compare region with setup repair on the global routes; figures at global routing; stopped,-10.946,-0.417,0.761,-,0.067,28592,-,6.5986,-
route-61,2026-12-27,059f02e+598e5ab,99dc84c,final (make final at seven threads from an empty build; the stage after routing stopped on DPL-0036 and was run again in the same build with 598e5ab; make signoff on that build gave signoff-10),-0.317,-0.615,3.883,-85.3,0.028,265,0,6.5986,45.4
route-62,2026-12-27,598e5ab,99dc84c,route-61's routed layout with the slew and load round of the stage after routing (ECO_LIMIT_ROUND = 1 on the command line); its 587 buffers found no room in the full fences (DPL-0038) and the stage stopped,-,-,-,-,-,-,-,6.5986,-
route-63,2026-12-27,uncommitted,99dc84c,as route-62 with the repair's new cells taken out of their fences; the cells that it resized in the fences found no room (DPL-0036) and the stage stopped,-,-,-,-,-,-,-,6.5986,-
route-64,2026-12-27,a08f75c,99dc84c,fences lifted while the clock trees are built and set again with the tree cells inside; figures at global routing; detailed routing stood at 57488 violations before its fifth iteration and was stopped,-2.593,-1.664,3.995,-871.4,0.005,191,-,6.5986,-
route-65,2026-12-27,f0167af,99dc84c,as route-64 with the strip beside the fast fences at 40 um; figures at global routing; detailed routing left 8901 violations after its first call and about 6500 after each further start and was stopped,-0.754,-0.569,4.148,-24.2,0.068,1183,-,6.5986,-
route-66,2026-12-27,790bfea,99dc84c,as route-64 with the strip beside the fast fences at 60 um (branch fence-gap-60); figures at global routing; detailed routing stood at 1771 violations before its twentieth iteration (311 at best) and was stopped,-1.195,-0.963,4.250,-72.5,0.057,274,-,6.5986,-
eco-05,2026-12-27,678ee81,99dc84c,route-61's routed layout with the clock leaf round alone (ECO_CLOCK_ROUND = 0 and ECO_HOLD_ROUND = 0 on the command line); 383 leaf buffers moved; the legalizer placed none of the first 100 in the fast fences (DPL-0036) and the stage stopped,-,-,-,-,-,-,-,6.5986,-
eco-06,2026-12-27,99cb774,99dc84c,the output of route-61's stage after routing with the clock leaf round alone (the other rounds off on the command line) and the fence members within 15 um free to move; one fence 1148 sites short (DPL-0038); the round was taken back,-,-,-,-,-,-,-,6.5986,-
eco-07,2026-12-27,05e8e7f,99dc84c,route-61's routed layout with the slew and load round alone (fence members held at their size and its new buffers let out of the fences; the clock rounds and the hold round off on the command line); 659 buffers and 293 resized cells; 1513 nets routed again; 1852 router violations after the first call and 993 markers after the closing step; the extraction that was to judge the round refused the layout (RCX-0577) and the stage stopped,-,-,-,-,-,-,-,6.5986,-
route-67,2026-12-27,e5b3fe2,99dc84c,final (make final and then make signoff at seven threads from a clean clone into an empty build folder; the same layout as route-61; signoff-11),-0.317,-0.615,3.883,-85.3,0.028,265,0,6.5986,45.4
