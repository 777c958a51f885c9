import os
import shlex
import subprocess


class CannotRun(Exception):
    pass


def run(command, log, timeout, env=None, **fields):
    """Runs a tool command, whose words may hold {field} names, into a log.
    Returns the exit status; a time-out or a command that can't start fails."""
    words = [word.format(**fields) for word in shlex.split(command)]
    environment = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as out:
            return subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                  timeout=timeout, env=environment).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{words[0]} ran over {timeout} s, see {log}")
    except OSError as fault:
        raise CannotRun(f"cannot start {words[0]}: {fault.strerror}")


def last_error(log):
    """The last line of a log that tells of an error, for a short reason."""
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return ""
    errors = [line for line in lines if "rror" in line or line.startswith("cannot run")]
    return (errors or lines or [""])[-1].strip()
