# mutants drawn over every module, as for release 1.0
