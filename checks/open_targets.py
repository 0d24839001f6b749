import re

PENDING = "signoff/pending"

# Keys of the release targets, with the grade and revision in front
REVISION = r"(?:g100-)?(?:eco-)?(?:fix-)?"
TARGET_KEY = re.compile(REVISION + r"(?:power|timing|clock)-")
KNOWN_KEY = re.compile(REVISION + r"(?:power-(?:active|selfrefresh|idle)-(?:total|clock)(?:-rise)?"
                       r"|timing-(?:setup|hold|port-skew)"
                       r"|clock-(?:insertion-mean|insertion-spread|slew-func|slew-shift))")


def project_rows(path):
    """Rows of the open-items list whose key has no colon. The sign-off
    command reads the others, and skips these."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def judge(title, results, scope, path=PENDING):
    """Judge target results against the project's rows and return the exit
    status. results holds (key, met) for every target this run judged; scope
    is the start of the keys that belong to this run, so that a listed row
    under which nothing fails, or one that names no target, is found."""
    try:
        rows = project_rows(path)
    except OSError as error:
        print(f"{title} FAIL: cannot read {path}: {error}")
        return 1

    faults = []
    for key, reason in rows.items():
        if not TARGET_KEY.match(key):
            continue
        if not KNOWN_KEY.fullmatch(key):
            faults.append(f"{path} lists {key}, which names no target")
        elif len(reason.split()) < 3:
            faults.append(f"{path} lists {key} without its figure and cause")

    judged = dict(results)
    opened = []
    for key, met in results:
        if met and key in rows:
            faults.append(f"{key} is met, so its row in {path} is stale: remove it")
        elif not met and key in rows:
            opened.append(key)
            print(f"OPEN {key}: {rows[key]}")
        elif not met:
            faults.append(f"{key} is missed and not listed in {path}")
    for key in rows:
        if key.startswith(scope) and key not in judged and KNOWN_KEY.fullmatch(key):
            faults.append(f"{path} lists {key}, which this run does not judge")

    for fault in faults:
        print(f"{title} FAIL: {fault}")
    if faults:
        return 1
    if opened:
        print(f"{title} OPEN: {len(opened)} of {len(results)} targets missed, each listed in {path}")
        return 0
    if not results:
        print(f"{title} PASS: measured, no target")
        return 0
    print(f"{title} PASS: {len(results)} targets met")
    return 0
