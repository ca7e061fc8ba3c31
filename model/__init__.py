"""Reference model of the malimbe-pra realigner and its member receive partition."""

from . import flexo, member, realigner

__all__ = ["flexo", "member", "realigner"]
