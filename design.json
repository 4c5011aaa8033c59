{
    "top": "cranefly_fec",
    "files": [
        "rtl/top/cranefly_pkg.sv",
        "rtl/common/clock_gate.sv",
        "rtl/common/sync_bit.sv",
        "rtl/tile/message_file.sv",
        "rtl/tile/metric_file.sv",
        "rtl/tile/state_recursion.sv",
        "rtl/tile/extrinsic_unit.sv",
        "rtl/tile/tile_control.sv",
        "rtl/tile/check_tile.sv",
        "rtl/top/ahb_registers.sv",
        "rtl/top/control_crossing.sv",
        "rtl/top/decision_packer.sv",
        "rtl/top/decision_ram.sv",
        "rtl/top/extrinsic_bank.sv",
        "rtl/top/feeder.sv",
        "rtl/top/frame_control.sv",
        "rtl/top/framer_pipeline.sv",
        "rtl/top/llr_buffer_ram.sv",
        "rtl/top/llr_writer.sv",
        "rtl/top/output_streamer.sv",
        "rtl/top/schedule.sv",
        "rtl/top/section_rom.sv",
        "rtl/top/status_crossing.sv",
        "rtl/top/syndrome_check.sv",
        "rtl/top/write_back.sv",
        "rtl/top/cranefly_fec.sv"
    ],
    "inc": [],
    "clocks": [
        {"port": "clk",  "period_ns": 1.0, "target_ns": 1.0},
        {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": false},
    "more_resets": [
        {"port": "hresetn", "active": "low", "sync": true}
    ],
    "bench": {
        "top": "cranefly_fec_tb",
        "files": ["tb/cranefly_fec_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "timescale": "1ns/1ps",
        "seconds": 25,
        "plusargs": [
            "+test=workload",
            "+test=status",
            "+test=iterations",
            "+test=stalls +seed=1",
            "+test=stalls +seed=2",
            "+test=framing",
            "+test=framer",
            "+test=registers",
            "+test=core_reset+first_access",
            "+test=random_start+fabric_reset+crossing_resets +seed=1",
            "+test=random_start+fabric_reset+crossing_resets +seed=2 +crossing_hclk_ns=4.3",
            "+test=both_resets+crossing_resets +crossing_hclk_ns=3.7"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/make_vectors.py",
    "macros": ["check_tile", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/cranefly_fec/config.mk", "sdc": ["constraints/cranefly_fec/func.sdc", "constraints/cranefly_fec/shift.sdc"]},
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
