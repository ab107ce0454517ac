# Sizing keeps each cell's threshold voltage from synthesis on, so that layout repair spends no
# more SLVT than new buffers take. The setting stays in the database for the later steps.
set_opt_config -keep_sizing_vt 1
