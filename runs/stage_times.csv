# written by scripts/stage_times.py from the flow's step logs and build/stamps
stage,threads,wall_seconds_of_timed_logs,timed_logs,untimed_logs
quad-antenna,4,163,2,1
quad-synth,8,27,3,0
quad-floorplan,8,29,4,0
quad-place,8,275,5,0
quad-cts,8,99,1,0
quad-route,8,1038,3,0
quad-final,8,152,3,0
quad-eco,8,184,2,1
top-antenna,8,402,2,1
top-synth,8,37,3,0
top-floorplan,8,62,4,0
top-place,8,446,5,0
top-cts,8,515,1,0
top-route,8,4436,3,0
top-final,8,363,3,0
top-eco1,8,296,1,1
top-eco2,8,362,1,1
top-eco3,8,340,1,1
top-skew,8,370,2,1
