run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
engine-synth-01,2026-12-25,ssd_engine,synthesis,3,n/a,n/a,n/a,n/a,12286
engine-synth-02,2026-12-25,ssd_engine,synthesis,-6,n/a,n/a,n/a,n/a,11923
engine-place-01,2026-12-25,ssd_engine,placement,-139.66,-4557.14,15.73,n/a,n/a,12880
engine-place-02,2026-12-25,ssd_engine,placement,-64.48,-1952.80,17.44,n/a,n/a,13045
engine-place-03,2026-12-25,ssd_engine,placement,-8.97,-17.00,15.56,n/a,n/a,12855
engine-cts-01,2026-12-25,ssd_engine,clock tree,14.42,0.00,6.33,n/a,n/a,13039
