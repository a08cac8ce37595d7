name,figure,value
reflection_profiler,bench_lag_updates_per_cycle,15.977
reflection_profiler,cell_area_um2,10389.1
reflection_profiler,core_area_um2,21986.3
reflection_profiler,die_area_um2,22643.8
reflection_profiler,excepted_endpoints,1660
reflection_profiler,exceptions,22
reflection_profiler,hold_slack_ns,0.005013
reflection_profiler,max_delays_ns,10.9412
reflection_profiler,period_ns,0.941176
reflection_profiler,power_mw,96.4746
reflection_profiler,setup_slack_ns,0.009301
reflection_profiler,synth_cells,66362
reflection_profiler,timed_endpoints,43834
reflection_profiler,wire_length_um,492727
reflection_profiler-functional,bench_lag_updates_per_cycle,15.977
reflection_profiler-functional,cell_area_um2,10805.2
reflection_profiler-functional,core_area_um2,21986.3
reflection_profiler-functional,die_area_um2,22643.8
reflection_profiler-functional,excepted_endpoints,1660
reflection_profiler-functional,exceptions,22
reflection_profiler-functional,hold_slack_ns,0.004913
reflection_profiler-functional,max_delays_ns,10.9412
reflection_profiler-functional,period_ns,0.941176
reflection_profiler-functional,power_mw,101.2
reflection_profiler-functional,setup_slack_ns,0.007224
reflection_profiler-functional,synth_cells,66481
reflection_profiler-functional,timed_endpoints,43828
reflection_profiler-functional,wire_length_um,513643
