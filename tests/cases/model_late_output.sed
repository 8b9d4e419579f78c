# expect: model_ss
# The first entry of every table of db_ready grows by 1000 ps, so that its
# clock-to-output through the model is far later than flat timing.
/pin("db_ready")/,/^    }/s/values("\([0-9]\)/values("1\1/
