# ------------------------------------------------------------------
# redirect.tcl  Full part's hooks read the 2K geometry and spares
# ------------------------------------------------------------------

# The full part's floorplan, grid and placement hooks source its
# geometry and its spare grid by path, and stay byte-identical. Each
# 2K hook that calls them loads this first, so that those two paths
# lead to the 2K files.
namespace eval fft2k {
    variable redirects [dict create \
        flow/geometry.tcl        flow/fft2k/geometry.tcl \
        flow/r20/spare_place.tcl flow/fft2k/spare_place.tcl]
}

if {[info commands ::fft2k::source_by_path] eq ""} {
    rename ::source ::fft2k::source_by_path
    proc ::source {args} {
        set path [lindex $args end]
        if {[dict exists $::fft2k::redirects $path]} {
            lset args end [dict get $::fft2k::redirects $path]
        }
        uplevel 1 [list ::fft2k::source_by_path {*}$args]
    }
}
