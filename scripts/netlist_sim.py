import glob
import os
import re
import signal
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Checks:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures.append(name)

    def finish(self):
        print(f"{'FAIL' if self.failures else 'PASS'} {self.name}: {len(self.failures)} failed", flush=True)
        sys.exit(1 if self.failures else 0)

    def require(self, paths):
        for path in paths:
            if not os.path.isfile(path):
                self.judge("inputs", False, f"{path} is missing")
                self.finish()


# A tile netlist is "required", "optional" or not taken (None).
def add_arguments(parser, timeout, tile_netlist=None):
    parser.add_argument("--netlist", required=True)
    if tile_netlist:
        parser.add_argument("--tile-netlist", required=tile_netlist == "required")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=timeout)


# On a time-out the whole process group goes, compiler and make included.
def run(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout), time.time() - start
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", time.time() - start


# Icarus has the kit's RVT models only, so the other flavours take them by
# name. Stubs named in drop give way to the models or netlists beside them.
def copy_netlist(source, target, drop=(), rename=None):
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", open(source).read())
    for module in drop:
        text = re.sub(rf"^module {module}\b.*?^endmodule", "", text, flags=re.S | re.M)
    if rename:
        text = re.sub(rf"^module {rename[0]}\b", f"module {rename[1]}", text, flags=re.M)
    open(target, "w").write(text)


def kit_models():
    return sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v"))) + [os.path.join(KIT, "empty.v")]


# Builds scripts/NAME_tb.sv with the SRAM model and the kit, and runs it.
def icarus(checks, sources, work, timeout):
    scripts = os.path.join(ROOT, "scripts")
    image = f"{checks.name}.vvp"
    sources = [os.path.join(scripts, f"{checks.name}_tb.sv")] + sources + [os.path.join(ROOT, "sim/fakeram_256x64.v")]
    code, seconds = run(["iverilog", "-g2012", "-I", scripts, "-o", image, "-s", f"{checks.name}_tb"]
                        + sources + kit_models(), os.path.join(work, "build.log"), timeout, work)
    checks.judge("build", code == 0, f"iverilog {'ended with ' + str(code) if code else 'compiled'} in {seconds:.0f} s")
    if code != 0:
        os.system(f"grep -m5 -i error {work}/build.log")
        checks.finish()

    code, seconds = run(["vvp", "-n", image], os.path.join(work, "sim.log"), timeout, work)
    return code, seconds, open(os.path.join(work, "sim.log")).read()
