#!/usr/bin/env python3
"""Run a command under a time limit and append its exit status and wall time to its log."""

import os
import signal
import subprocess
import sys
import time

TIME_OUT_STATUS = 124


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: run_logged.py LOG SECONDS COMMAND...")
    log_path = sys.argv[1]
    limit = float(sys.argv[2])
    command = sys.argv[3:]

    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            log.write(f"cannot run {command[0]}: {error}\n")
            process = None
            status = 127
        if process is not None:
            # On a time-out the whole process group goes, since a compile may have
            # started processes of its own.
            try:
                status = process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = TIME_OUT_STATUS
    seconds = time.monotonic() - start

    # The report reads this line; a time-out shows as exit 124, as from timeout(1).
    with open(log_path, "a") as log:
        log.write(f"RUN exit {status} seconds {seconds:.1f}\n")


if __name__ == "__main__":
    main()
