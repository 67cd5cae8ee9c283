import os
import re
import subprocess
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
STA = os.environ.get("STA", "sta")


class SessionError(Exception):
    pass


def run(script, env, log):
    # the timer exits 1 on a Tcl error, so a crash or a missing file ends here
    environment = dict(os.environ, **{name: str(value) for name, value in env.items()})
    result = subprocess.run([STA, "-no_splash", "-exit", str(SCRIPTS / script)], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise SessionError(f"{script} exited {result.returncode}, log {log}:\n{tail}")
    return result.stdout


def section(text, name):
    # lines between the markers that the session prints around a step
    found = re.search(rf"^== begin {name}\n(.*?)^== end {name}$", text, re.S | re.M)
    if not found:
        raise SessionError(f"no complete '{name}' step in the session's output")
    return found.group(1).splitlines()


def warnings(lines):
    return [line for line in lines if re.match(r"(Warning|Error)\b", line)]
