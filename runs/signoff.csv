name,figure,value
psc_beam,bench_cycles_per_symbol,4
psc_beam,bench_first_sosf_cycle,1693
psc_beam,bench_latency_cycles,12
psc_beam,cell_area_um2,2979.66
psc_beam,core_area_um2,4222.83
psc_beam,die_area_um2,4485.51
psc_beam,excepted_endpoints,174
psc_beam,exceptions,12
psc_beam,hold_slack_ns,0.008585
psc_beam,max_delays_ns,0.5
psc_beam,period_ns,0.909
psc_beam,power_mw,9.48687
psc_beam,setup_slack_ns,0.003314
psc_beam,synth_cells,16194
psc_beam,timed_endpoints,15989
psc_beam,wire_length_um,103602
psc_beam_spectrum,bench_cycles_per_symbol,4
psc_beam_spectrum,bench_first_sosf_cycle,1693
psc_beam_spectrum,bench_latency_cycles,12
psc_beam_spectrum,cell_area_um2,3092.93
psc_beam_spectrum,core_area_um2,4173.85
psc_beam_spectrum,die_area_um2,4434.19
psc_beam_spectrum,excepted_endpoints,174
psc_beam_spectrum,exceptions,12
psc_beam_spectrum,hold_slack_ns,0.007159
psc_beam_spectrum,max_delays_ns,0.5
psc_beam_spectrum,period_ns,0.909
psc_beam_spectrum,power_mw,9.48814
psc_beam_spectrum,setup_slack_ns,0.012994
psc_beam_spectrum,synth_cells,16055
psc_beam_spectrum,timed_endpoints,15944
psc_beam_spectrum,wire_length_um,108426
psc_top,bench_cycles_per_symbol,4
psc_top,bench_first_sosf_cycle,1693
psc_top,bench_latency_cycles,12
psc_top,cell_area_um2,1684.69
psc_top,core_area_um2,48858.2
psc_top,die_area_um2,49338.8
psc_top,die_aspect_ratio,1.2
psc_top,excepted_endpoints,254
psc_top,exceptions,12
psc_top,hold_slack_ns,0.009828
psc_top,max_delays_ns,0.909
psc_top,period_ns,0.909
psc_top,power_mw,139.99
psc_top,setup_slack_ns,0.013696
psc_top,synth_cells,8063
psc_top,timed_endpoints,15549
psc_top,wire_length_um,235235
psc_top_spectrum,bench_cycles_per_symbol,4
psc_top_spectrum,bench_first_sosf_cycle,1693
psc_top_spectrum,bench_latency_cycles,12
psc_top_spectrum,cell_area_um2,1776.03
psc_top_spectrum,core_area_um2,48336.6
psc_top_spectrum,die_area_um2,48814.6
psc_top_spectrum,die_aspect_ratio,1.2
psc_top_spectrum,excepted_endpoints,254
psc_top_spectrum,exceptions,12
psc_top_spectrum,hold_slack_ns,0.008182
psc_top_spectrum,max_delays_ns,0.909
psc_top_spectrum,period_ns,0.909
psc_top_spectrum,power_mw,139.916
psc_top_spectrum,setup_slack_ns,0.003787
psc_top_spectrum,synth_cells,8063
psc_top_spectrum,timed_endpoints,15549
psc_top_spectrum,wire_length_um,213881
