CHECK_SIMULATE = poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS)
CHECK_LAYOUT = laypnr -exit -no_splash -threads $(CHECK_THREADS)
