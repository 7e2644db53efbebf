import contextlib
import io
import traceback


def case_texts(case):
    lines = (case / "expected.txt").read_text().splitlines()
    return [line.strip() for line in lines if line.strip()]


# The bad case passes only if the check fails and every expected text stands
# in a line that begins with FAIL. An exception is a crash of the check, not
# the failure it was written to find, so it fails the self-test.
def run(check, expected, name="the bad case"):
    if not expected:
        print(f"self-test: {name} names no expected failure")
        return 1

    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = check()
    except (Exception, SystemExit):
        print(output.getvalue(), end="")
        print(traceback.format_exc(), end="")
        print(f"self-test: {name} crashed the check, which is not the expected failure")
        return 1
    print(output.getvalue(), end="")

    if not isinstance(status, int):
        print(f"self-test: the check of {name} returned {status!r}, not an exit status")
        return 1
    if status == 0:
        print(f"self-test: {name} passed, but it must fail")
        return 1
    failing = [line for line in output.getvalue().splitlines() if line.startswith("FAIL")]
    missing = [text for text in expected if not any(text in line for line in failing)]
    if missing:
        print(f"self-test: {name} did not fail on: {missing[0]}")
        return 1
    print(f"self-test: {name} failed as expected, on {len(failing)} FAIL line{'' if len(failing) == 1 else 's'}")
    return 0
