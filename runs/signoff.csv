name,figure,value
akaroa_tile,bench_record_latency,6
akaroa_tile,cell_area_um2,766827
akaroa_tile,core_area_um2,1.15267e+06
akaroa_tile,die_area_um2,1.17192e+06
akaroa_tile,excepted_endpoints,0
akaroa_tile,exceptions,4
akaroa_tile,hold_slack_ns,0.037611
akaroa_tile,period_ns,7.14
akaroa_tile,power_mw,41.0108
akaroa_tile,setup_slack_ns,-0.019762
akaroa_tile,synth_cells,30283
akaroa_tile,timed_endpoints,31422
akaroa_tile,wire_length_um,3.03011e+06
