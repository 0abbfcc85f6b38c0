{
  "top": "fake",
  "files": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "bench": {
    "top": "fake_tb",
    "files": [
      "tests/cases/regress_fake_bench/fake_tb.sv"
    ],
    "plusargs": [
      "+test=steady",
      "+test=stall",
      "+test=cut",
      "+test=assertion",
      "+test=split +seed=7",
      "+test=soak"
    ]
  }
}
