run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
engine-synth-01,2026-12-25,ssd_engine,synthesis,3,n/a,n/a,n/a,n/a,12286
engine-synth-02,2026-12-25,ssd_engine,synthesis,-6,n/a,n/a,n/a,n/a,11923
engine-place-01,2026-12-25,ssd_engine,placement,-139.66,-4557.14,15.73,n/a,n/a,12880
engine-place-02,2026-12-25,ssd_engine,placement,-64.48,-1952.80,17.44,n/a,n/a,13045
engine-place-03,2026-12-25,ssd_engine,placement,-8.97,-17.00,15.56,n/a,n/a,12855
engine-cts-01,2026-12-25,ssd_engine,clock tree,14.42,0.00,6.33,n/a,n/a,13039
top-synth-01,2026-12-25,ssd_top,synthesis,-8,n/a,n/a,n/a,n/a,8231
top-place-01,2026-12-25,ssd_top,placement,-386.09,-179260.72,n/a,n/a,n/a,n/a
top-place-02,2026-12-25,ssd_top,placement,23.56,0.00,n/a,n/a,n/a,n/a
top-place-03,2026-12-25,ssd_top,placement,-811.06,-33220.81,n/a,n/a,n/a,n/a
top-place-04,2026-12-25,ssd_top,placement,18.56,0.00,27.41,n/a,n/a,9544
top-place-05,2026-12-25,ssd_top,placement,-699.83,-27232.63,24.80,n/a,n/a,n/a
top-place-06,2026-12-25,ssd_top,placement,20.57,0.00,17.85,n/a,n/a,9553
top-place-07,2026-12-25,ssd_top,placement,-152.34,-1167.82,25.63,n/a,n/a,n/a
top-place-08,2026-12-25,ssd_top,placement,22.22,0.00,17.02,n/a,n/a,9542
top-place-09,2026-12-25,ssd_top,placement,20.27,0.00,18.90,n/a,n/a,9549
engine-synth-03,2026-12-25,ssd_engine,synthesis,2,n/a,n/a,n/a,n/a,11810
engine-place-04,2026-12-25,ssd_engine,placement,-0.18,-0.18,18.11,n/a,n/a,n/a
engine-cts-02,2026-12-25,ssd_engine,clock tree,13.44,0.00,10.01,n/a,n/a,13041
engine-grt-01,2026-12-25,ssd_engine,global route,22.71,0.00,10.02,7,n/a,13286
engine-route-01,2026-12-25,ssd_engine,detailed route,20.41,0.00,8.52,0,0,13370
top-place-10,2026-12-25,ssd_top,placement,30.66,0.00,n/a,n/a,n/a,9520
top-cts-01,2026-12-25,ssd_top,clock tree,11.17,0.00,9.94,n/a,n/a,9861
top-grt-01,2026-12-25,ssd_top,global route,9.70,0.00,-7.06,345,n/a,10031
top-route-01,2026-12-25,ssd_top,detailed route,n/a,n/a,n/a,239,6,n/a
top-route-02,2026-12-25,ssd_top,detailed route,8.70,0.00,-3.52,0,0,10031
top-route-03,2026-12-25,ssd_top,detailed route,14.62,0.00,4.71,0,0,10091
flat-01,2026-12-25,flat,flat timing,33.33,0.00,7.06,n/a,n/a,n/a
engine-route-02,2026-12-25,ssd_engine,detailed route,21.41,0.00,7.43,0,0,n/a
top-route-04,2026-12-25,ssd_top,detailed route,10.18,0.00,12.25,0,0,n/a
engine-route-03,2026-12-25,ssd_engine,detailed route,29.03,0.00,8.64,0,0,n/a
engine-route-04,2026-12-25,ssd_engine,detailed route,26.98,0.00,5.68,0,0,n/a
top-route-05,2026-12-25,ssd_top,detailed route,-27.65,-43.59,-13.89,0,0,n/a
engine-route-05,2026-12-26,ssd_engine,detailed route and ECO,25.96,0.00,8.93,0,0,n/a
top-route-06,2026-12-26,ssd_top,detailed route and ECO (flow figures),19.47,0.00,-38.05,738,0,n/a
top-route-07,2026-12-26,ssd_top,detailed route and ECO (flow figures),1.02,0.00,10.24,n/a,0,n/a
top-route-08,2026-12-26,ssd_top,detailed route and ECO (flow figures),0.11,0.00,10.52,n/a,0,n/a
top-route-09,2026-12-26,ssd_top,detailed route and ECO (flow figures),17.57,0.00,10.22,n/a,0,n/a
top-route-10,2026-12-26,ssd_top,detailed route and ECO (flow figures),11.66,0.00,10.19,n/a,0,n/a
release-1.0,2026-12-26,ssd_engine,make signoff (clean checkout of 3aa0773),25.96,0.00,8.93,0,0,n/a
release-1.0,2026-12-26,ssd_top,make signoff (clean checkout of 3aa0773),18.54,0.00,11.06,0,0,n/a
engine-route-06,2026-12-26,ssd_engine,detailed route and ECO,25.96,0.00,8.93,0,0,n/a
top-route-11,2026-12-26,ssd_top,detailed route and ECO (flow figures),10.94,0.00,10.87,n/a,0,n/a
release-1.1,2026-12-26,ssd_engine,make signoff (clean checkout of cf60656),25.96,0.00,8.93,0,0,n/a
release-1.1,2026-12-26,ssd_top,make signoff (clean checkout of cf60656),21.59,0.00,11.34,0,0,n/a
top-eco1-01,2026-12-26,ssd_top,ECO 1 on the release-1.1 top (flow figures),15.15,0.00,10.77,4,0,10080
release-1.2,2026-12-26,ssd_engine,make signoff (clean checkout of 9cfd394),25.96,0.00,8.93,42,0,13288
release-1.2,2026-12-26,ssd_top-eco1,make signoff (clean checkout of 9cfd394),23.72,0.00,11.09,4,0,10080
engine-1500-01,2026-12-26,ssd_engine,global route at 667 ps (placer's pins),7.30,0.00,23.47,n/a,n/a,n/a
engine-1500-01,2026-12-26,ssd_engine,detailed route and ECO at 667 ps (release's pins; flow figures),19.65,0.00,10.09,22,0,13309
top-1500-place-01,2026-12-26,ssd_top,global route at 667 ps (stopped: GRT-0232),-47.44,n/a,n/a,21683,n/a,n/a
top-1500-place-01,2026-12-26,ssd_top,global route at 667 ps (entry-path region),-8.25,-22.77,4.23,351,n/a,10239
top-1500-route-01,2026-12-26,ssd_top,detailed route and ECO at 667 ps (three passes; flow figures),10.04,0.00,11.69,351,0,10240
release-1.3,2026-12-26,ssd_engine,make signoff (clean checkout of ed4cced),25.96,0.00,8.93,42,0,13288
release-1.3,2026-12-26,ssd_top-eco1,make signoff (clean checkout of ed4cced),23.72,0.00,11.09,4,0,10080
release-1.3,2026-12-26,ssd_engine-1500mhz,make signoff (clean checkout of ed4cced),18.25,0.00,9.29,22,0,13309
release-1.3,2026-12-26,ssd_top-1500mhz,make signoff (clean checkout of ed4cced),8.61,0.00,12.32,351,0,10240
top-1500-cts-01,2026-12-26,ssd_top,clock tree at 667 ps (three tree settings; tree builder's figures),n/a,n/a,n/a,n/a,n/a,n/a
top-1500-route-02,2026-12-27,ssd_top,detailed route and ECO at 666 ps (source key in the entry region; flow figures),3.92,0.00,10.45,876,0,10103
release-1.3-666,2026-12-27,ssd_engine,make signoff (clean checkout of 3b7f4b3),25.96,0.00,8.93,42,0,13288
release-1.3-666,2026-12-27,ssd_top-eco1,make signoff (clean checkout of 3b7f4b3),23.72,0.00,11.09,4,0,10080
release-1.3-666,2026-12-27,ssd_engine-1500mhz,make signoff (clean checkout of 3b7f4b3),14.07,0.00,9.09,11,0,13302
release-1.3-666,2026-12-27,ssd_top-1500mhz,make signoff (clean checkout of 3b7f4b3),2.66,0.00,9.95,876,0,10103
release-1.3-666-02,2026-12-27,ssd_engine,make signoff (clean checkout of 37d06c3),25.96,0.00,8.93,42,0,13288
release-1.3-666-02,2026-12-27,ssd_top-eco1,make signoff (clean checkout of 37d06c3),23.72,0.00,11.09,4,0,10080
release-1.3-666-02,2026-12-27,ssd_engine-1500mhz,make signoff (clean checkout of 37d06c3),14.07,0.00,9.09,11,0,13302
release-1.3-666-02,2026-12-27,ssd_top-1500mhz,make signoff (clean checkout of 37d06c3),3.11,0.00,10.04,876,0,10101
revb-01,2026-12-27,ssd_engine-revb,sign-off (working build of f5a88f5),22.50,0.00,9.13,10,0,13469
revb-01,2026-12-27,ssd_top-revb,sign-off (working build of f5a88f5),11.39,0.00,10.68,387,0,10358
release-1.4,2026-12-27,ssd_engine,make signoff (clean checkout of 3257f84),25.96,0.00,8.93,42,0,13288
release-1.4,2026-12-27,ssd_top-eco1,make signoff (clean checkout of 3257f84),23.72,0.00,11.09,4,0,10080
release-1.4,2026-12-27,ssd_engine-1500mhz,make signoff (clean checkout of 3257f84),14.07,0.00,9.09,11,0,13302
release-1.4,2026-12-27,ssd_top-1500mhz,make signoff (clean checkout of 3257f84),3.11,0.00,10.04,876,0,10101
release-1.4,2026-12-27,ssd_engine-revb,make signoff (clean checkout of 3257f84),22.50,0.00,9.13,10,0,13469
release-1.4,2026-12-27,ssd_top-revb,make signoff (clean checkout of 3257f84),11.39,0.00,10.68,387,0,10358
release-1.4-02,2026-12-27,ssd_engine,make signoff (clean checkout of 3850543),25.96,0.00,8.93,42,0,13288
release-1.4-02,2026-12-27,ssd_top-eco1,make signoff (clean checkout of 3850543),23.72,0.00,11.09,4,0,10080
release-1.4-02,2026-12-27,ssd_engine-1500mhz,make signoff (clean checkout of 3850543),14.07,0.00,9.09,11,0,13302
release-1.4-02,2026-12-27,ssd_top-1500mhz,make signoff (clean checkout of 3850543),3.11,0.00,10.04,876,0,10101
release-1.4-02,2026-12-27,ssd_engine-revb,make signoff (clean checkout of 3850543),22.50,0.00,9.13,10,0,13469
release-1.4-02,2026-12-27,ssd_top-revb,make signoff (clean checkout of 3850543),11.39,0.00,10.68,387,0,10358
revb-change2-01,2026-12-27,ssd_engine-revb,spare change 2 before the change (flow figures),12.89,n/a,10.18,n/a,24,n/a
revb-change2-01,2026-12-27,ssd_engine-revb,spare change 2 mapping plan (flow figures; refused),-143.92,n/a,10.16,n/a,24,n/a
revb-change2-01,2026-12-27,ssd_engine-revb,spare change 2 mapping select (flow figures; refused),-8.89,n/a,9.96,n/a,24,n/a
revb-change2-01,2026-12-27,ssd_engine-revb,spare change 2 mapping stage (flow figures),10.42,n/a,10.17,n/a,24,n/a
eco2-01,2026-12-28,ssd_top-revb,ECO 2 before the change (flow figures),14.78,n/a,10.84,n/a,0,n/a
eco2-01,2026-12-28,ssd_top-revb,ECO 2 in metal on spares (flow figures),14.78,n/a,10.17,n/a,0,n/a
eco2-01,2026-12-28,ssd_top-revb-eco2,layout checks of the change (sign-off extraction),11.38,n/a,10.04,n/a,0,n/a
eco2-01,2026-12-28,ssd_top-1500mhz,ECO 2 before the change (flow figures),4.41,n/a,10.18,n/a,0,n/a
eco2-01,2026-12-28,ssd_top-1500mhz,ECO 2 with two new cells (flow figures),4.41,n/a,10.18,n/a,0,n/a
eco2-01,2026-12-28,ssd_top-1500mhz-eco2,layout checks of the change (sign-off extraction),3.11,n/a,10.04,n/a,0,n/a
