# SIMULATION OF THE PROJECT CHECKS
# Netlists run in four states from an unknown start on the kit's cell models,
# with their specify blocks off. {top}, {files} and {work} are filled in by
# the check that runs the command.
CHECK_SIM = poppy sim -nospecify --threads 1 --build-threads $(THREADS) --cache {work}/cache --top {top} -f {files}

# LAYOUT AND TIMING SESSIONS
CHECK_PNR = $(PNR) $(PNR_FLAGS) {script}
