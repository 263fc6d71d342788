"""The RTL with the package first, the memory models, the kit's cell models that the RTL instantiates,
and the simulator build command that the own checks share."""

import glob
import os

CELL_MODELS = ["platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
               "platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


def rtl_files():
    package = os.path.join("rtl", "gce_pkg.sv")
    rtl = sorted(path for path in glob.glob("rtl/*.sv") if path != package)
    models = sorted(glob.glob("rtl/models/*.sv"))
    return [package] + rtl + models


def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = [os.path.join(flow_home, model) for model in CELL_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise RuntimeError(f"kit cell model not found: {path}")
    return paths


def simulator_command(top, objects, jobs, sources, options=()):
    """Build command of a simulation binary named after its top module."""
    return (["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", *options,
             "--top-module", top, "-j", str(jobs), "--Mdir", objects, "-o", top] + list(sources))


def harness_command(top, objects, jobs, sources):
    """Build command of a simulation binary clocked by a C++ harness among the sources."""
    return (["verilator", "--cc", "--exe", "--build", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", top, "-j", str(jobs), "--Mdir", objects, "-o", top] + list(sources))
