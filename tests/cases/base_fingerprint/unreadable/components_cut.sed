# the component section loses its end
/^END COMPONENTS$/d
