"""Tool runs shared by the project's own check scripts."""
import subprocess
import sys


def failer(name, verdict):
    def fail(message):
        print(f"{name}: {message}")
        print(verdict)
        sys.exit(1)
    return fail


def run(command, seconds, log, fail):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        fail(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout
