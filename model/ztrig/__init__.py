"""Bit-exact model of the z-vertex trigger card."""
