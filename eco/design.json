{
  "top": "ospi",
  "files": [
    "build/eco/rtl/ospi_pkg.sv",
    "build/eco/rtl/ospi.sv",
    "build/eco/rtl/ospi_ahb_port.sv",
    "build/eco/rtl/ospi_apb_regs.sv",
    "build/eco/rtl/ospi_cache.sv",
    "build/eco/rtl/ospi_clock_gate.sv",
    "build/eco/rtl/ospi_clock_mux.sv",
    "build/eco/rtl/ospi_cmd_fifo.sv",
    "build/eco/rtl/ospi_config.sv",
    "build/eco/rtl/ospi_config_sync.sv",
    "build/eco/rtl/ospi_event_sync.sv",
    "build/eco/rtl/ospi_fetch.sv",
    "build/eco/rtl/ospi_flash_engine.sv",
    "build/eco/rtl/ospi_gray_sync.sv",
    "build/eco/rtl/ospi_link.sv",
    "build/eco/rtl/ospi_link_reset.sv",
    "build/eco/rtl/ospi_lookup.sv",
    "build/eco/rtl/ospi_refill.sv",
    "build/eco/rtl/ospi_regfile_64x64.sv",
    "build/eco/rtl/ospi_reset_sync.sv",
    "build/eco/rtl/ospi_sram_256x128.sv",
    "build/eco/rtl/ospi_sync.sv",
    "build/eco/rtl/ospi_tracker.sv",
    "build/eco/rtl/ospi_tracker_bank.sv"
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
      "build/eco/tb/ospi_tb_pkg.sv",
      "build/eco/tb/ospi_tb_ahb_master.sv",
      "build/eco/tb/ospi_tb_apb_master.sv",
      "build/eco/tb/ospi_tb_cs_high.sv",
      "build/eco/tb/ospi_tb_flash.sv",
      "build/eco/tb/ospi_tb_gray.sv",
      "build/eco/tb/ospi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=hits",
      "+test=core_reset",
      "+test=flash_reset,link_cancel",
      "+test=apb_reset,checks",
      "+test=invalidate,walk_end",
      "+test=cancel,epoch_steps",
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
