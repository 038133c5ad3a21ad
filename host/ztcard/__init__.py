"""Host software of the z-vertex trigger card."""


class ZtcardError(Exception):
    """Base of every error that the package raises on purpose."""
