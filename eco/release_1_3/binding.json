{
  "module": "late_flags_patch",
  "registers": {
    "record_word[0]": "u_loop_engine.record_word[0]",
    "record_word[1]": "u_loop_engine.record_word[1]",
    "record_word[2]": "u_loop_engine.record_word[2]",
    "contribute[0]": "u_loop_engine.contribute[0]",
    "contribute[1]": "u_loop_engine.contribute[1]",
    "lead_sign[0]": "u_loop_engine.lead_latest[0][31]",
    "lead_sign[1]": "u_loop_engine.lead_latest[1][31]"
  },
  "cuts": [
    {"register": "u_loop_engine.meas_write_data[2]", "pin": "B", "before": "term_before[0]", "after": "term_after[0]"},
    {"register": "u_loop_engine.meas_write_data[3]", "pin": "B", "before": "term_before[1]", "after": "term_after[1]"}
  ]
}
