class CaseError(Exception):
    """The stimulus or firmware makes the expected output depend on timing or on
    a point that the interface note leaves open."""
