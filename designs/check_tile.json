{
    "top": "check_tile",
    "files": [
        "rtl/common/clock_gate.sv",
        "rtl/tile/message_file.sv",
        "rtl/tile/metric_file.sv",
        "rtl/tile/state_recursion.sv",
        "rtl/tile/extrinsic_unit.sv",
        "rtl/tile/tile_control.sv",
        "rtl/tile/check_tile.sv"
    ],
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": true},
    "bench": {
        "top": "check_tile_tb",
        "files": ["tb/check_tile_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "timescale": "1ns/1ps",
        "seconds": 2,
        "plusargs": [
            "+test=workload",
            "+test=gaps +seed=1",
            "+test=gaps +seed=2",
            "+test=reset +seed=1",
            "+test=restart +seed=1",
            "+test=release +seed=1",
            "+test=release +seed=2",
            "+test=release +seed=3"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/make_vectors.py",
    "macros": [],
    "platform": "asap7",
    "flow": {"config": "flow/check_tile/config.mk", "sdc": ["constraints/check_tile/check_tile.sdc"]},
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
