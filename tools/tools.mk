# Commands of the tools that run the flow's stages.
SYNTHESIS = gatesyn
# --no-guess ends a stage with an error at a constraint that matches nothing, at what the tool
# drops or guesses, and when the checks named by check_run fail.
LAYOUT_COMMAND = laypnr --no-guess -exit -no_splash -threads
LAYOUT = $(LAYOUT_COMMAND) $(FLOW_THREADS)
PICTURE = openroad -exit -no_splash -threads $(FLOW_THREADS)
