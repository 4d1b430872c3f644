{
  "top": "ospi",
  "files": [
    "rtl/ospi_pkg.sv",
    "rtl/ospi.sv",
    "rtl/ospi_ahb_port.sv",
    "rtl/ospi_apb_regs.sv",
    "rtl/ospi_cache.sv",
    "rtl/ospi_clock_gate.sv",
    "rtl/ospi_clock_mux.sv",
    "rtl/ospi_cmd_fifo.sv",
    "rtl/ospi_config.sv",
    "rtl/ospi_config_sync.sv",
    "rtl/ospi_event_sync.sv",
    "rtl/ospi_fetch.sv",
    "rtl/ospi_flash_engine.sv",
    "rtl/ospi_gray_sync.sv",
    "rtl/ospi_link.sv",
    "rtl/ospi_link_reset.sv",
    "rtl/ospi_lookup.sv",
    "rtl/ospi_refill.sv",
    "rtl/ospi_regfile_64x64.sv",
    "rtl/ospi_reset_sync.sv",
    "rtl/ospi_sram_256x128.sv",
    "rtl/ospi_sync.sv",
    "rtl/ospi_tracker.sv",
    "rtl/ospi_tracker_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "flash_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "flash_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ospi_tb",
    "files": [
      "tb/ospi_tb_pkg.sv",
      "tb/ospi_tb_ahb_master.sv",
      "tb/ospi_tb_apb_master.sv",
      "tb/ospi_tb_cs_high.sv",
      "tb/ospi_tb_flash.sv",
      "tb/ospi_tb_gray.sv",
      "tb/ospi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=hits,burst_prefetch,narrow_bursts",
      "+test=core_reset,link_pulse",
      "+test=flash_reset,link_cancel,reload_applied",
      "+test=apb_reset,checks,apb_in_reset,reset_outputs",
      "+test=invalidate,walk_end,ring_free,ring_idle",
      "+test=cancel,epoch_steps,cancel_stale",
      "+test=contention",
      "+test=config,cs_high",
      "+test=errors",
      "+test=fullload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ospi_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
