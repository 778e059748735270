# simulation of the project's own checks
# netlists and the RTL both run with the kit's cell models, whose timing blocks are left out
SIMULATE = poppy sim --threads $(CHECK_THREADS) -nospecify
