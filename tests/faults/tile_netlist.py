import re
import sys


def stop(message):
    sys.exit(f"{sys.argv[0]}: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


# One instance of the netlist, by its name as written there (escaped names keep their backslash)
def instance(text, name):
    found = list(re.finditer(r"^ (\S+) " + re.escape(name) + r"\s+\((.*?)\);\n", text, re.M | re.S))
    if len(found) != 1:
        stop(f"{len(found)} instances named {name}")
    return found[0]


def pins(match):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))


# Connects PIN of instance NAME to NET and returns the text with the net it had
def connect(text, name, pin, net):
    match = instance(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(0))
    if count != 1:
        stop(f"{name} has {count} pins {pin}")
    return text[:match.start()] + body + text[match.end():], pins(match)[pin]
