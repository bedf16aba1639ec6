import re


def repair_calls(path):
    """The hold repair calls of a stage log whose buffers stayed: (count, description) in order. A call
    inside a setup repair that the log says was taken back (RSZ-9930) is left out."""
    calls = []
    pending = []
    in_setup = False
    shift = False
    with open(path) as handle:
        for line in handle:
            if "rob_top.shift.sdc" in line or "rob_port.shift.sdc" in line:
                shift = True
            if re.match(r"\s*Iter\s+\|\s+Removed", line):
                in_setup = True
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                call = [int(match.group(1)), ("within setup repair" if in_setup else "hold repair")
                        + (", func+shift scenes" if shift else ", func scenes")]
                (pending if in_setup else calls).append(call)
            if "RSZ-9930" in line and "taken back" in line:
                for call in pending:
                    call[1] += ", taken back"
                pending = [[0, call[1]] for call in pending]
            if re.search(r"LPN-0001\] repair_timing", line):
                calls.extend(call for call in pending if call[0] > 0)
                pending = []
                in_setup = False
    calls.extend(call for call in pending if call[0] > 0)
    return calls
