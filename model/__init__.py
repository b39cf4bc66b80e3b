"""Reference model of the entropy codec block at its ports."""
