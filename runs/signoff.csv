name,figure,value
kosrae_fec,bench_cycles_per_codeword,2
kosrae_fec,cell_area_um2,15457.1
kosrae_fec,core_area_um2,62981.9
kosrae_fec,die_area_um2,65215.8
kosrae_fec,excepted_endpoints,0
kosrae_fec,exceptions,3
kosrae_fec,hold_slack_ns,0.006444
kosrae_fec,period_ns,0.889
kosrae_fec,power_mw,118.379
kosrae_fec,setup_slack_ns,0.038076
kosrae_fec,synth_cells,85875
kosrae_fec,timed_endpoints,84250
kosrae_fec,wire_length_um,1.01861e+06
kosrae_fec-eco,bench_cycles_per_codeword,2
kosrae_fec-eco,cell_area_um2,16049.8
kosrae_fec-eco,core_area_um2,62981.9
kosrae_fec-eco,die_area_um2,65215.8
kosrae_fec-eco,excepted_endpoints,0
kosrae_fec-eco,exceptions,3
kosrae_fec-eco,hold_slack_ns,0.014423
kosrae_fec-eco,period_ns,0.889
kosrae_fec-eco,power_mw,119.132
kosrae_fec-eco,setup_slack_ns,0.023084
kosrae_fec-eco,synth_cells,85959
kosrae_fec-eco,timed_endpoints,84250
kosrae_fec-eco,wire_length_um,989985
kosrae_fec-scan,bench_cycles_per_codeword,2
kosrae_fec-scan,cell_area_um2,15443
kosrae_fec-scan,core_area_um2,62981.9
kosrae_fec-scan,die_area_um2,65215.8
kosrae_fec-scan,excepted_endpoints,0
kosrae_fec-scan,exceptions,3
kosrae_fec-scan,hold_slack_ns,0.006082
kosrae_fec-scan,period_ns,0.889
kosrae_fec-scan,power_mw,118.89
kosrae_fec-scan,setup_slack_ns,0.023537
kosrae_fec-scan,synth_cells,85959
kosrae_fec-scan,timed_endpoints,84250
kosrae_fec-scan,wire_length_um,1.01939e+06
kosrae_fec-xfer,bench_cycles_per_codeword,2
kosrae_fec-xfer,cell_area_um2,15466.5
kosrae_fec-xfer,core_area_um2,62981.9
kosrae_fec-xfer,die_area_um2,65215.8
kosrae_fec-xfer,excepted_endpoints,0
kosrae_fec-xfer,exceptions,3
kosrae_fec-xfer,hold_slack_ns,0.006082
kosrae_fec-xfer,period_ns,0.889
kosrae_fec-xfer,power_mw,118.855
kosrae_fec-xfer,setup_slack_ns,0.032737
kosrae_fec-xfer,synth_cells,86004
kosrae_fec-xfer,timed_endpoints,84250
kosrae_fec-xfer,wire_length_um,1.02103e+06
