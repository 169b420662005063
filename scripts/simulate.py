import os
import shlex
import subprocess


class SimulatorMissing(Exception):
    pass


def command_from(variable):
    text = os.environ.get(variable, "").strip()
    if not text:
        raise SimulatorMissing(f"{variable} is not set; run through make")
    return shlex.split(text)


# Writes a command file of sources, libraries, defines and include folders,
# and runs the simulator on it from the project root. Returns the exit code
# and the log.
def run(work, name, files, top, libraries=(), defines=(), includes=(), plusargs=(), vcd=None, assertions=True):
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as out:
        for define in defines:
            out.write(f"+define+{define}\n")
        for folder in includes:
            out.write(f"+incdir+{os.path.abspath(folder)}\n")
        for library in libraries:
            out.write(f"-v {os.path.abspath(library)}\n")
        for path in files:
            out.write(os.path.abspath(path) + "\n")

    command = command_from("SIM_RUN") + ["-f", listing] + command_from("SIM_TOP") + [top]
    if vcd:
        command += command_from("SIM_VCD") + [vcd]
    if not assertions:
        command += command_from("SIM_NO_ASSERT")
    command += list(plusargs)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()
