# written by scripts/stage_times.py from the flow's step logs and build/stamps
stage,threads,wall_seconds_of_timed_logs,timed_logs,untimed_logs
quad-antenna,4,208,2,1
quad-synth,8,21,3,0
quad-floorplan,8,21,4,0
quad-place,8,219,5,0
quad-cts,8,73,1,0
quad-route,8,767,3,0
quad-final,8,115,3,0
quad-eco,8,129,2,1
quad-ecoplain,,146,1,1
top-antenna,8,399,2,1
top-synth,8,29,3,0
top-floorplan,8,48,4,0
top-place,8,418,5,0
top-cts,8,418,1,0
top-route,8,4115,3,0
top-final,8,343,3,0
top-eco4,8,340,2,1
top-eco1,8,305,1,1
top-eco2,8,291,2,1
top-eco3,8,304,2,1
top-eco4-crashed,,0,0,1
top-late1,,333,1,1
top-late2,,336,1,1
top-skew,8,331,2,1
