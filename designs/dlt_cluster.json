{
  "top": "dlt_cluster",
  "files": [
    "models/fakeram_256x64.sv",
    "models/fakeram7_256x32.sv",
    "models/dlt_ram2p_128x64.sv",
    "rtl/dlt_sram_256x64.sv",
    "rtl/dlt_sram_256x32.sv",
    "rtl/dlt_sram_2p_128x64.sv",
    "rtl/dlt_clock_gate.sv",
    "rtl/dlt_sync.sv",
    "rtl/dlt_reset_sync.sv",
    "rtl/dlt_dual_fifo.sv",
    "rtl/dlt_ingress.sv",
    "rtl/dlt_bank.sv",
    "rtl/dlt_log.sv",
    "rtl/dlt_pageq.sv",
    "rtl/dlt_walker.sv",
    "rtl/dlt_trk_ctrl.sv",
    "rtl/dlt_tracker.sv",
    "rtl/dlt_spine_port.sv",
    "rtl/dlt_epoch_seq.sv",
    "rtl/dlt_page_merge.sv",
    "rtl/dlt_bloom.sv",
    "rtl/dlt_query.sv",
    "rtl/dlt_regs.sv",
    "rtl/dlt_apb.sv",
    "rtl/dlt_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dlt_cluster_tb",
    "files": ["tb/dlt_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback +then=pageflood,queryreset",
      "+test=fullslots",
      "+test=fliptraffic +seed=2 +then=walkorder",
      "+test=overflow +seed=3",
      "+test=walkskip +then=logorders",
      "+test=prevpage +then=slotshare,ingressburst,fullsetscan,fulllog",
      "+test=query +then=logedge",
      "+test=apberr +then=filterlanes,resetfilter,countscan,pagerate",
      "+test=resetcore +seed=4",
      "+test=resetapb +seed=5",
      "+test=resetboth +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dlt_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "dlt_ram2p_128x64", "dlt_tracker"],
  "platform": "asap7",
  "flow": {"config": "flow/dlt_cluster/config.mk", "sdc": ["constraints/dlt_cluster.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
